// Outbound gearbox that joins the two beats of a drained line.
module iwc_outbound_gearbox #(
  parameter [2:0] SLICE = 3'd0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // slice outbound port
  input  wire         ob_valid,
  input  wire         ob_beat,
  input  wire         ob_port,
  input  wire [255:0] ob_data,
  input  wire [36:0]  ob_addr,
  input  wire [10:0]  ob_sig,

  // line for the outbound lanes
  output reg          drive_valid,
  output reg          drive_port,
  output wire [511:0] line_data,
  output reg  [39:0]  line_addr,
  output reg  [10:0]  line_sig
);

  // LOW ADDRESS BITS
  wire [2:0] upper_fold;

  iwc_line_hash u_hash (
    .addr  ({ob_addr, 3'b000}),
    .slice (upper_fold)
  );

  // BEAT 0
  wire        first_clk;
  reg [255:0] low_data;

  iwc_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (ob_valid & ~ob_beat),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always @(posedge first_clk) begin
    low_data <= ob_data;
    line_addr <= {ob_addr, upper_fold ^ SLICE};
    line_sig <= ob_sig;
  end

  // BEAT 1
  wire        second_clk;
  reg [255:0] high_data;

  iwc_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (ob_valid & ob_beat),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge second_clk)
    high_data <= ob_data;

  assign line_data = {high_data, low_data};

  // LANE SLOT
  // The line is on the lane in the cycle after beat 1, which the scheduler
  // counts as grant plus five.
  always @(posedge clk) begin
    if (!rst_n) begin
      drive_valid <= 1'b0;
      drive_port <= 1'b0;
    end else begin
      drive_valid <= ob_valid & ob_beat;
      drive_port <= ob_port;
    end
  end

endmodule
