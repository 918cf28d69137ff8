// Spine station beside one slice pair.
module iwc_station #(
  parameter [1:0] PAIR = 2'd0,
  parameter STATION_LINES = 3,
  parameter IQ_CREDITS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // inbound lanes
  input  wire [7:0]   lane0_target,
  input  wire [559:0] lane0_line,
  input  wire [7:0]   lane1_target,
  input  wire [559:0] lane1_line,
  output wire [1:0]   credit_return,

  // outbound lanes, from the station above and on to the one below
  input  wire [562:0] llc_lane_in,      // {sig, addr, data}
  output wire [562:0] llc_lane_out,
  input  wire [551:0] mem_lane_in,      // {addr, data}
  output wire [551:0] mem_lane_out,
  output wire [1:0]   drive_llc,
  output wire [1:0]   drive_mem,

  // scheduler and output queues, slice k of the pair at bits 2k+1:2k
  output reg  [3:0]   request,
  input  wire [3:0]   grant,
  input  wire [3:0]   accept,

  // feedback
  input  wire [1:0]   fb_send_valid,
  input  wire [10:0]  fb_send_sig,
  input  wire         fb_send_used,
  output reg  [1:0]   fb_credit_return,

  // configuration and status
  input  wire         cfg_predict_en_in,
  input  wire [3:0]   cfg_dead_thresh_in,
  input  wire         cfg_flush_in,
  output reg  [1:0]   init_busy,
  output reg  [1:0]   flush_done,
  output reg          idle,

  // slice pins, slice 2*PAIR in the low part of each bus
  output wire [1:0]   ib_valid,
  output wire [1:0]   ib_beat,
  output wire [511:0] ib_data,
  output wire [73:0]  ib_addr,
  output wire [21:0]  ib_sig,
  input  wire [1:0]   ib_credit,
  input  wire [3:0]   ob_req,
  output reg  [3:0]   ob_gnt,
  input  wire [1:0]   ob_valid,
  input  wire [1:0]   ob_beat,
  input  wire [1:0]   ob_port,
  input  wire [511:0] ob_data,
  input  wire [73:0]  ob_addr,
  input  wire [21:0]  ob_sig,
  output reg  [3:0]   ob_accept,
  output reg  [1:0]   fb_valid,
  output reg  [10:0]  fb_sig,
  output reg          fb_used,
  input  wire [1:0]   fb_credit,
  output reg          cfg_predict_en,
  output reg  [3:0]   cfg_dead_thresh,
  output reg          cfg_flush,
  input  wire [1:0]   st_init_busy,
  input  wire [1:0]   st_flush_done
);

  wire [1:0]    buffer_idle;
  wire [1023:0] line_data;
  wire [79:0]   line_addr;
  wire [21:0]   line_sig;
  wire [1:0]    drive_valid;
  wire [1:0]    drive_port;

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_slice

      // INBOUND
      iwc_inbound_buffer #(
        .LINES      (STATION_LINES),
        .IQ_CREDITS (IQ_CREDITS)
      ) u_inbound (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .lane0_hit     (lane0_target[2*PAIR+k]),
        .lane1_hit     (lane1_target[2*PAIR+k]),
        .lane0_line    (lane0_line),
        .lane1_line    (lane1_line),
        .credit_return (credit_return[k]),
        .idle          (buffer_idle[k]),
        .ib_valid      (ib_valid[k]),
        .ib_beat       (ib_beat[k]),
        .ib_data       (ib_data[256*k +: 256]),
        .ib_addr       (ib_addr[37*k +: 37]),
        .ib_sig        (ib_sig[11*k +: 11]),
        .ib_credit     (ib_credit[k])
      );

      // OUTBOUND
      iwc_outbound_gearbox #(
        .SLICE ({PAIR, k[0]})
      ) u_outbound (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .ob_valid    (ob_valid[k]),
        .ob_beat     (ob_beat[k]),
        .ob_port     (ob_port[k]),
        .ob_data     (ob_data[256*k +: 256]),
        .ob_addr     (ob_addr[37*k +: 37]),
        .ob_sig      (ob_sig[11*k +: 11]),
        .drive_valid (drive_valid[k]),
        .drive_port  (drive_port[k]),
        .line_data   (line_data[512*k +: 512]),
        .line_addr   (line_addr[40*k +: 40]),
        .line_sig    (line_sig[11*k +: 11])
      );

      assign drive_llc[k] = drive_valid[k] & ~drive_port[k];
      assign drive_mem[k] = drive_valid[k] & drive_port[k];
    end
  endgenerate

  // OUTBOUND LANES
  // AND-OR buses: the schedule gives each lane at most one driver per cycle.
  wire [562:0] llc_line0;
  wire [562:0] llc_line1;
  wire [551:0] mem_line0;
  wire [551:0] mem_line1;

  assign llc_line0 = {line_sig[10:0], line_addr[39:0], line_data[511:0]};
  assign llc_line1 = {line_sig[21:11], line_addr[79:40], line_data[1023:512]};
  assign mem_line0 = {line_addr[39:0], line_data[511:0]};
  assign mem_line1 = {line_addr[79:40], line_data[1023:512]};

  assign llc_lane_out = llc_lane_in | (llc_line0 & {563{drive_llc[0]}}) | (llc_line1 & {563{drive_llc[1]}});
  assign mem_lane_out = mem_lane_in | (mem_line0 & {552{drive_mem[0]}}) | (mem_line1 & {552{drive_mem[1]}});

  // BOUNDARY REGISTERS
  localparam [3:0] THRESH_RESET = 4'd8;

  always @(posedge clk) begin
    if (!rst_n) begin
      request <= 4'h0;
      ob_gnt <= 4'h0;
      ob_accept <= 4'h0;
      fb_valid <= 2'b00;
      fb_sig <= 11'd0;
      fb_used <= 1'b0;
      fb_credit_return <= 2'b00;
      cfg_predict_en <= 1'b1;
      cfg_dead_thresh <= THRESH_RESET;
      cfg_flush <= 1'b0;
      init_busy <= 2'b11;
      flush_done <= 2'b00;
      idle <= 1'b1;
    end else begin
      request <= ob_req;
      ob_gnt <= grant;
      ob_accept <= accept;
      fb_valid <= fb_send_valid;
      fb_sig <= fb_send_sig;
      fb_used <= fb_send_used;
      fb_credit_return <= fb_credit;
      cfg_predict_en <= cfg_predict_en_in;
      cfg_dead_thresh <= cfg_dead_thresh_in;
      cfg_flush <= cfg_flush_in;
      init_busy <= st_init_busy;
      flush_done <= st_flush_done;
      idle <= &buffer_idle;
    end
  end

endmodule
