// Feedback port stage and routing of records to their slices.
module iwc_feedback_router #(
  parameter FB_CREDITS = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        allow,

  // feedback port
  input  wire        fb_valid,
  output wire        fb_ready,
  input  wire [51:0] fb_data,          // bits 63:52 are reserved
  output wire        push,

  // to the stations
  input  wire [7:0]  credit_return,
  output reg  [7:0]  send_valid,
  output reg  [10:0] send_sig,
  output reg         send_used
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

  // PORT STAGE
  wire [2:0]  slice;
  wire        head_valid;
  wire [14:0] head_payload;
  wire        pop;

  iwc_line_hash u_hash (
    .addr  (fb_data[39:0]),
    .slice (slice)
  );

  iwc_port_stage #(
    .WIDTH (15)
  ) u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .allow        (allow),
    .in_valid     (fb_valid),
    .in_ready     (fb_ready),
    .in_payload   ({fb_data[51:40], slice}),
    .push         (push),
    .write_slot   (),
    .head_slot    (),
    .slot_valid   (),
    .slot_key     (),
    .head_valid   (head_valid),
    .head_payload (head_payload),
    .pop          (pop)
  );

  // CREDITS
  // Returns land in a register first, so the spine wire has the whole cycle.
  localparam [2:0] FULL = FB_CREDITS;
  reg  [23:0] credit;                  // 3 bits per slice
  reg  [7:0]  credit_landed;
  wire [2:0]  head_slice;
  wire [7:0]  take;

  assign head_slice = head_payload[2:0];
  assign pop = head_valid & (credit[3*head_slice +: 3] != 3'd0);
  assign take = {8{pop}} & (8'h01 << head_slice);

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_credit
      always @(posedge clk) begin
        if (!rst_n)
          credit[3*s +: 3] <= FULL;
        else
          credit[3*s +: 3] <= credit[3*s +: 3] + {2'b00, credit_landed[s]} - {2'b00, take[s]};
      end

      always @(posedge clk)
        if (rst_n && checks_armed)
          assert (!(credit_landed[s] && credit[3*s +: 3] == FULL));
    end
  endgenerate

  // SEND REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_landed <= 8'h00;
      send_valid <= 8'h00;
      send_sig <= 11'd0;
      send_used <= 1'b0;
    end else begin
      credit_landed <= credit_return;
      send_valid <= take;
      send_sig <= head_payload[13:3];
      send_used <= head_payload[14];
    end
  end

endmodule
