// Two-entry fabric port stage with a registered ready.
module iwc_port_stage #(
  parameter WIDTH = 16,
  parameter KEY_WIDTH = 1                   // low payload bits shown for every slot
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               allow,          // ready may be raised
  input  wire               in_valid,
  output reg                in_ready,
  input  wire [WIDTH-1:0]   in_payload,
  output wire               push,
  output reg                write_slot,
  output reg                head_slot,
  output reg  [1:0]         slot_valid,
  output wire [2*KEY_WIDTH-1:0] slot_key,
  output wire               head_valid,
  output wire [WIDTH-1:0]   head_payload,
  input  wire               pop
);

  // CHECKS ARMED
  // The assertions wait for a first reset, since a simulation that starts from
  // random register values means nothing before it. The flag drives only them.
  /* verilator lint_off PROCASSINIT */
  reg checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  wire [1:0] slot_load;
  wire [1:0] slot_valid_next;
  wire [2*WIDTH-1:0] slot_payload;

  assign push = in_valid & in_ready;

  // SLOTS
  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
      localparam [0:0] INDEX = slot;
      wire             gated_clk;
      reg [WIDTH-1:0]  payload;

      assign slot_load[slot] = push & (write_slot == INDEX);
      assign slot_valid_next[slot] = (slot_valid[slot] & ~(pop & (head_slot == INDEX))) | slot_load[slot];

      iwc_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load[slot]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        payload <= in_payload;

      assign slot_payload[slot*WIDTH +: WIDTH] = payload;
      assign slot_key[slot*KEY_WIDTH +: KEY_WIDTH] = payload[KEY_WIDTH-1:0];
    end
  endgenerate

  // HEAD
  assign head_valid = head_slot ? slot_valid[1] : slot_valid[0];
  assign head_payload = head_slot ? slot_payload[WIDTH +: WIDTH] : slot_payload[0 +: WIDTH];

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      head_slot <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ push;
      head_slot <= head_slot ^ pop;
      in_ready <= allow & ~(&slot_valid_next);
    end
  end

  // CHECKS
  always @(posedge clk)
    if (rst_n && checks_armed)
      assert (!pop || head_valid);

endmodule
