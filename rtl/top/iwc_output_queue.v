// Output queue of one drain port.
module iwc_output_queue #(
  parameter WIDTH = 552,
  parameter LINES = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  // outbound lane
  input  wire             arrive,
  input  wire [2:0]       arrive_slice,
  input  wire [WIDTH-1:0] lane,

  // port
  output reg              port_valid,
  input  wire             port_ready,
  output reg  [WIDTH-1:0] port_payload,
  output wire             accept,
  output reg  [7:0]       accept_return  // one-hot slice, to the stations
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

  // The port register is one of the LINES, the rest are held behind it.
  localparam STORE = LINES - 1;

  // LOAD DECISION
  reg  [STORE-1:0] write_ptr;          // one-hot
  reg  [STORE-1:0] read_ptr;           // one-hot
  reg  [3:0]       stored;
  wire             store_busy;
  wire             load;
  wire             bypass;
  wire             store_write;
  wire             store_read;

  assign store_busy = stored != 4'd0;
  assign accept = port_valid & port_ready;
  assign load = (~port_valid | port_ready) & (store_busy | arrive);
  assign bypass = load & ~store_busy;
  assign store_write = arrive & ~bypass;
  assign store_read = load & store_busy;

  // STORE
  wire [WIDTH+2:0] entry_line [0:STORE-1];
  reg  [WIDTH+2:0] head_line;
  integer          e;

  genvar entry;
  generate
    for (entry = 0; entry < STORE; entry = entry + 1) begin : g_entry
      wire            gated_clk;
      reg [WIDTH+2:0] line;

      iwc_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_write & write_ptr[entry]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        line <= {arrive_slice, lane};

      assign entry_line[entry] = line;
    end
  endgenerate

  always @(*) begin
    head_line = {(WIDTH+3){1'b0}};
    for (e = 0; e < STORE; e = e + 1)
      head_line = head_line | (entry_line[e] & {(WIDTH+3){read_ptr[e]}});
  end

  // PORT REGISTER
  wire      port_clk;
  reg [2:0] port_slice;

  iwc_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    port_payload <= store_busy ? head_line[WIDTH-1:0] : lane;
    port_slice <= store_busy ? head_line[WIDTH+2:WIDTH] : arrive_slice;
  end

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {{(STORE-1){1'b0}}, 1'b1};
      read_ptr <= {{(STORE-1){1'b0}}, 1'b1};
      stored <= 4'd0;
      port_valid <= 1'b0;
      accept_return <= 8'h00;
    end else begin
      if (store_write)
        write_ptr <= {write_ptr[STORE-2:0], write_ptr[STORE-1]};
      if (store_read)
        read_ptr <= {read_ptr[STORE-2:0], read_ptr[STORE-1]};
      stored <= stored + {3'b000, store_write} - {3'b000, store_read};
      port_valid <= load | (port_valid & ~port_ready);
      accept_return <= {8{accept}} & (8'h01 << port_slice);
    end
  end

  // CHECKS
  localparam [3:0] STORE_FULL = STORE;

  always @(posedge clk)
    if (rst_n && checks_armed)
      assert (!(store_write && !store_read && stored == STORE_FULL));

endmodule
