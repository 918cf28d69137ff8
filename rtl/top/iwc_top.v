// Top level of the inbound write cache.
module iwc_top (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_reg,
  input  wire         rst_reg_n,

  // inbound channels
  input  wire         in0_valid,
  output wire         in0_ready,
  input  wire [39:0]  in0_addr,
  input  wire [511:0] in0_data,
  input  wire [10:0]  in0_sig,
  input  wire         in1_valid,
  output wire         in1_ready,
  input  wire [39:0]  in1_addr,
  input  wire [511:0] in1_data,
  input  wire [10:0]  in1_sig,

  // drain ports
  output wire         llc_valid,
  input  wire         llc_ready,
  output wire [39:0]  llc_addr,
  output wire [511:0] llc_data,
  output wire [10:0]  llc_sig,
  output wire         mem_valid,
  input  wire         mem_ready,
  output wire [39:0]  mem_addr,
  output wire [511:0] mem_data,

  // feedback
  input  wire         fb_valid,
  output wire         fb_ready,
  input  wire [63:0]  fb_data,

  // register port
  input  wire         reg_req,
  output wire         reg_ack,
  output wire         reg_err,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire [31:0]  reg_rdata,

  // scan
  input  wire         scan_en,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  // CHECKS ARMED
  // The assertions wait for a first reset, since a simulation that starts from
  // random register values means nothing before it. The flag drives only them.
  /* verilator lint_off PROCASSINIT */
  reg checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk_core)
    if (!core_rst_n)
      checks_armed <= 1'b1;

  // SIZES
  // Station buffer: a station credit is taken at edge 1 (lane register), goes
  // back with beat 0 at edge 2, lands at edge 3 and sends the next line at
  // edge 4. Three cycles at half a line per cycle need 1.5 lines, but both
  // lanes can bring a line to one slice in one cycle, and two sequential
  // streams send up to four lines to one slice in four cycles, which 3 lines
  // take without a stall.
  localparam STATION_LINES = 3;
  // Input queue of the slice, fixed by the slice.
  localparam IQ_CREDITS = 4;
  // Output queue: grant register at g, station g+1, slice samples g+2, beats
  // leave g+3 and g+4, station g+4 and g+5, port register g+6, transfer and
  // credit counted at g+7, next grant on it at g+8. Eight cycles at one line
  // per cycle need 8 lines.
  localparam QUEUE_LINES = 8;
  localparam GRANT_TO_LANE = 5;
  // Feedback queue of the slice, fixed by the slice.
  localparam FB_CREDITS = 4;

  // RESET SYNCHRONIZERS
  wire core_rst_n;
  wire reg_rst_n;

  iwc_sync u_sync_rst_core (
    .clk      (clk_core),
    .data_in  (rst_core_n),
    .data_out (core_rst_n)
  );

  iwc_sync u_sync_rst_reg (
    .clk      (clk_reg),
    .data_in  (rst_reg_n),
    .data_out (reg_rst_n)
  );

  // CORE STATE
  wire core_busy;
  wire flush_busy;
  wire flush_start;
  wire cfg_flush;
  wire cfg_predict_en;
  wire [3:0] cfg_dead_thresh;
  wire inbound_allow;

  assign inbound_allow = ~core_busy & ~flush_busy;

  // INBOUND PORT STAGES
  wire [2:0]    in0_slice;
  wire [2:0]    in1_slice;
  wire          push0;
  wire          push1;
  wire          write_slot0;
  wire          write_slot1;
  wire          head_slot0;
  wire          head_slot1;
  wire [1:0]    slot_valid0;
  wire [1:0]    slot_valid1;
  wire [79:0]   slot_key0;
  wire [79:0]   slot_key1;
  wire          head_valid0;
  wire          head_valid1;
  wire [562:0]  head_payload0;
  wire [562:0]  head_payload1;
  wire          pop0;
  wire          pop1;

  iwc_line_hash u_hash_in0 (
    .addr  (in0_addr),
    .slice (in0_slice)
  );

  iwc_line_hash u_hash_in1 (
    .addr  (in1_addr),
    .slice (in1_slice)
  );

  iwc_port_stage #(
    .WIDTH     (563),
    .KEY_WIDTH (40)
  ) u_port_in0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .allow        (inbound_allow),
    .in_valid     (in0_valid),
    .in_ready     (in0_ready),
    .in_payload   ({in0_data, in0_sig, in0_addr[39:3], in0_slice}),
    .push         (push0),
    .write_slot   (write_slot0),
    .head_slot    (head_slot0),
    .slot_valid   (slot_valid0),
    .slot_key     (slot_key0),
    .head_valid   (head_valid0),
    .head_payload (head_payload0),
    .pop          (pop0)
  );

  iwc_port_stage #(
    .WIDTH     (563),
    .KEY_WIDTH (40)
  ) u_port_in1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .allow        (inbound_allow),
    .in_valid     (in1_valid),
    .in_ready     (in1_ready),
    .in_payload   ({in1_data, in1_sig, in1_addr[39:3], in1_slice}),
    .push         (push1),
    .write_slot   (write_slot1),
    .head_slot    (head_slot1),
    .slot_valid   (slot_valid1),
    .slot_key     (slot_key1),
    .head_valid   (head_valid1),
    .head_payload (head_payload1),
    .pop          (pop1)
  );

  // STEERING
  wire [7:0]   station_credit;
  wire         credits_home;
  wire [7:0]   lane0_target;
  wire [559:0] lane0_line;
  wire [7:0]   lane1_target;
  wire [559:0] lane1_line;

  iwc_steering #(
    .STATION_LINES (STATION_LINES)
  ) u_steering (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .push0         (push0),
    .write_slot0   (write_slot0),
    .head_slot0    (head_slot0),
    .slot_valid0   (slot_valid0),
    .slot_key0     (slot_key0),
    .head_valid0   (head_valid0),
    .head_payload0 (head_payload0),
    .pop0          (pop0),
    .push1         (push1),
    .write_slot1   (write_slot1),
    .head_slot1    (head_slot1),
    .slot_valid1   (slot_valid1),
    .slot_key1     (slot_key1),
    .head_valid1   (head_valid1),
    .head_payload1 (head_payload1),
    .pop1          (pop1),
    .credit_return (station_credit),
    .credits_home  (credits_home),
    .lane0_target  (lane0_target),
    .lane0_line    (lane0_line),
    .lane1_target  (lane1_target),
    .lane1_line    (lane1_line)
  );

  // SPINE
  wire [15:0]   request;
  wire [15:0]   grant;
  wire [15:0]   accept;
  wire [7:0]    accept_llc;
  wire [7:0]    accept_mem;
  wire [7:0]    fb_send_valid;
  wire [10:0]   fb_send_sig;
  wire          fb_send_used;
  wire [7:0]    fb_credit_return;
  wire [7:0]    init_busy;
  wire [7:0]    flush_done;
  wire [3:0]    station_idle;
  wire [7:0]    drive_llc;
  wire [7:0]    drive_mem;
  wire [2814:0] llc_chain;             // lane below station k at 563k
  wire [2759:0] mem_chain;             // lane below station k at 552k

  assign llc_chain[2252 +: 563] = 563'd0;
  assign mem_chain[2208 +: 552] = 552'd0;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_accept
      assign accept[2*s] = accept_llc[s];
      assign accept[2*s+1] = accept_mem[s];
    end
  endgenerate

  // SLICE PINS
  wire [7:0]    slice_ib_valid;
  wire [7:0]    slice_ib_beat;
  wire [2047:0] slice_ib_data;
  wire [295:0]  slice_ib_addr;
  wire [87:0]   slice_ib_sig;
  wire [7:0]    slice_ib_credit;
  wire [15:0]   slice_ob_req;
  wire [15:0]   slice_ob_gnt;
  wire [7:0]    slice_ob_valid;
  wire [7:0]    slice_ob_beat;
  wire [7:0]    slice_ob_port;
  wire [2047:0] slice_ob_data;
  wire [295:0]  slice_ob_addr;
  wire [87:0]   slice_ob_sig;
  wire [15:0]   slice_ob_accept;
  wire [7:0]    slice_fb_valid;
  wire [43:0]   pair_fb_sig;
  wire [3:0]    pair_fb_used;
  wire [7:0]    slice_fb_credit;
  wire [3:0]    pair_cfg_predict_en;
  wire [15:0]   pair_cfg_dead_thresh;
  wire [3:0]    pair_cfg_flush;
  wire [7:0]    slice_st_init_busy;
  wire [7:0]    slice_st_flush_done;

  // STATIONS

  iwc_station #(
    .PAIR          (0),
    .STATION_LINES (STATION_LINES),
    .IQ_CREDITS    (IQ_CREDITS)
  ) u_station_0 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lane0_target       (lane0_target),
    .lane0_line         (lane0_line),
    .lane1_target       (lane1_target),
    .lane1_line         (lane1_line),
    .credit_return      (station_credit[1:0]),
    .llc_lane_in        (llc_chain[1125:563]),
    .llc_lane_out       (llc_chain[562:0]),
    .mem_lane_in        (mem_chain[1103:552]),
    .mem_lane_out       (mem_chain[551:0]),
    .drive_llc          (drive_llc[1:0]),
    .drive_mem          (drive_mem[1:0]),
    .request            (request[3:0]),
    .grant              (grant[3:0]),
    .accept             (accept[3:0]),
    .fb_send_valid      (fb_send_valid[1:0]),
    .fb_send_sig        (fb_send_sig),
    .fb_send_used       (fb_send_used),
    .fb_credit_return   (fb_credit_return[1:0]),
    .cfg_predict_en_in  (cfg_predict_en),
    .cfg_dead_thresh_in (cfg_dead_thresh),
    .cfg_flush_in       (cfg_flush),
    .init_busy          (init_busy[1:0]),
    .flush_done         (flush_done[1:0]),
    .idle               (station_idle[0]),
    .ib_valid           (slice_ib_valid[1:0]),
    .ib_beat            (slice_ib_beat[1:0]),
    .ib_data            (slice_ib_data[511:0]),
    .ib_addr            (slice_ib_addr[73:0]),
    .ib_sig             (slice_ib_sig[21:0]),
    .ib_credit          (slice_ib_credit[1:0]),
    .ob_req             (slice_ob_req[3:0]),
    .ob_gnt             (slice_ob_gnt[3:0]),
    .ob_valid           (slice_ob_valid[1:0]),
    .ob_beat            (slice_ob_beat[1:0]),
    .ob_port            (slice_ob_port[1:0]),
    .ob_data            (slice_ob_data[511:0]),
    .ob_addr            (slice_ob_addr[73:0]),
    .ob_sig             (slice_ob_sig[21:0]),
    .ob_accept          (slice_ob_accept[3:0]),
    .fb_valid           (slice_fb_valid[1:0]),
    .fb_sig             (pair_fb_sig[10:0]),
    .fb_used            (pair_fb_used[0]),
    .fb_credit          (slice_fb_credit[1:0]),
    .cfg_predict_en     (pair_cfg_predict_en[0]),
    .cfg_dead_thresh    (pair_cfg_dead_thresh[3:0]),
    .cfg_flush          (pair_cfg_flush[0]),
    .st_init_busy       (slice_st_init_busy[1:0]),
    .st_flush_done      (slice_st_flush_done[1:0])
  );

  iwc_station #(
    .PAIR          (1),
    .STATION_LINES (STATION_LINES),
    .IQ_CREDITS    (IQ_CREDITS)
  ) u_station_1 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lane0_target       (lane0_target),
    .lane0_line         (lane0_line),
    .lane1_target       (lane1_target),
    .lane1_line         (lane1_line),
    .credit_return      (station_credit[3:2]),
    .llc_lane_in        (llc_chain[1688:1126]),
    .llc_lane_out       (llc_chain[1125:563]),
    .mem_lane_in        (mem_chain[1655:1104]),
    .mem_lane_out       (mem_chain[1103:552]),
    .drive_llc          (drive_llc[3:2]),
    .drive_mem          (drive_mem[3:2]),
    .request            (request[7:4]),
    .grant              (grant[7:4]),
    .accept             (accept[7:4]),
    .fb_send_valid      (fb_send_valid[3:2]),
    .fb_send_sig        (fb_send_sig),
    .fb_send_used       (fb_send_used),
    .fb_credit_return   (fb_credit_return[3:2]),
    .cfg_predict_en_in  (cfg_predict_en),
    .cfg_dead_thresh_in (cfg_dead_thresh),
    .cfg_flush_in       (cfg_flush),
    .init_busy          (init_busy[3:2]),
    .flush_done         (flush_done[3:2]),
    .idle               (station_idle[1]),
    .ib_valid           (slice_ib_valid[3:2]),
    .ib_beat            (slice_ib_beat[3:2]),
    .ib_data            (slice_ib_data[1023:512]),
    .ib_addr            (slice_ib_addr[147:74]),
    .ib_sig             (slice_ib_sig[43:22]),
    .ib_credit          (slice_ib_credit[3:2]),
    .ob_req             (slice_ob_req[7:4]),
    .ob_gnt             (slice_ob_gnt[7:4]),
    .ob_valid           (slice_ob_valid[3:2]),
    .ob_beat            (slice_ob_beat[3:2]),
    .ob_port            (slice_ob_port[3:2]),
    .ob_data            (slice_ob_data[1023:512]),
    .ob_addr            (slice_ob_addr[147:74]),
    .ob_sig             (slice_ob_sig[43:22]),
    .ob_accept          (slice_ob_accept[7:4]),
    .fb_valid           (slice_fb_valid[3:2]),
    .fb_sig             (pair_fb_sig[21:11]),
    .fb_used            (pair_fb_used[1]),
    .fb_credit          (slice_fb_credit[3:2]),
    .cfg_predict_en     (pair_cfg_predict_en[1]),
    .cfg_dead_thresh    (pair_cfg_dead_thresh[7:4]),
    .cfg_flush          (pair_cfg_flush[1]),
    .st_init_busy       (slice_st_init_busy[3:2]),
    .st_flush_done      (slice_st_flush_done[3:2])
  );

  iwc_station #(
    .PAIR          (2),
    .STATION_LINES (STATION_LINES),
    .IQ_CREDITS    (IQ_CREDITS)
  ) u_station_2 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lane0_target       (lane0_target),
    .lane0_line         (lane0_line),
    .lane1_target       (lane1_target),
    .lane1_line         (lane1_line),
    .credit_return      (station_credit[5:4]),
    .llc_lane_in        (llc_chain[2251:1689]),
    .llc_lane_out       (llc_chain[1688:1126]),
    .mem_lane_in        (mem_chain[2207:1656]),
    .mem_lane_out       (mem_chain[1655:1104]),
    .drive_llc          (drive_llc[5:4]),
    .drive_mem          (drive_mem[5:4]),
    .request            (request[11:8]),
    .grant              (grant[11:8]),
    .accept             (accept[11:8]),
    .fb_send_valid      (fb_send_valid[5:4]),
    .fb_send_sig        (fb_send_sig),
    .fb_send_used       (fb_send_used),
    .fb_credit_return   (fb_credit_return[5:4]),
    .cfg_predict_en_in  (cfg_predict_en),
    .cfg_dead_thresh_in (cfg_dead_thresh),
    .cfg_flush_in       (cfg_flush),
    .init_busy          (init_busy[5:4]),
    .flush_done         (flush_done[5:4]),
    .idle               (station_idle[2]),
    .ib_valid           (slice_ib_valid[5:4]),
    .ib_beat            (slice_ib_beat[5:4]),
    .ib_data            (slice_ib_data[1535:1024]),
    .ib_addr            (slice_ib_addr[221:148]),
    .ib_sig             (slice_ib_sig[65:44]),
    .ib_credit          (slice_ib_credit[5:4]),
    .ob_req             (slice_ob_req[11:8]),
    .ob_gnt             (slice_ob_gnt[11:8]),
    .ob_valid           (slice_ob_valid[5:4]),
    .ob_beat            (slice_ob_beat[5:4]),
    .ob_port            (slice_ob_port[5:4]),
    .ob_data            (slice_ob_data[1535:1024]),
    .ob_addr            (slice_ob_addr[221:148]),
    .ob_sig             (slice_ob_sig[65:44]),
    .ob_accept          (slice_ob_accept[11:8]),
    .fb_valid           (slice_fb_valid[5:4]),
    .fb_sig             (pair_fb_sig[32:22]),
    .fb_used            (pair_fb_used[2]),
    .fb_credit          (slice_fb_credit[5:4]),
    .cfg_predict_en     (pair_cfg_predict_en[2]),
    .cfg_dead_thresh    (pair_cfg_dead_thresh[11:8]),
    .cfg_flush          (pair_cfg_flush[2]),
    .st_init_busy       (slice_st_init_busy[5:4]),
    .st_flush_done      (slice_st_flush_done[5:4])
  );

  iwc_station #(
    .PAIR          (3),
    .STATION_LINES (STATION_LINES),
    .IQ_CREDITS    (IQ_CREDITS)
  ) u_station_3 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lane0_target       (lane0_target),
    .lane0_line         (lane0_line),
    .lane1_target       (lane1_target),
    .lane1_line         (lane1_line),
    .credit_return      (station_credit[7:6]),
    .llc_lane_in        (llc_chain[2814:2252]),
    .llc_lane_out       (llc_chain[2251:1689]),
    .mem_lane_in        (mem_chain[2759:2208]),
    .mem_lane_out       (mem_chain[2207:1656]),
    .drive_llc          (drive_llc[7:6]),
    .drive_mem          (drive_mem[7:6]),
    .request            (request[15:12]),
    .grant              (grant[15:12]),
    .accept             (accept[15:12]),
    .fb_send_valid      (fb_send_valid[7:6]),
    .fb_send_sig        (fb_send_sig),
    .fb_send_used       (fb_send_used),
    .fb_credit_return   (fb_credit_return[7:6]),
    .cfg_predict_en_in  (cfg_predict_en),
    .cfg_dead_thresh_in (cfg_dead_thresh),
    .cfg_flush_in       (cfg_flush),
    .init_busy          (init_busy[7:6]),
    .flush_done         (flush_done[7:6]),
    .idle               (station_idle[3]),
    .ib_valid           (slice_ib_valid[7:6]),
    .ib_beat            (slice_ib_beat[7:6]),
    .ib_data            (slice_ib_data[2047:1536]),
    .ib_addr            (slice_ib_addr[295:222]),
    .ib_sig             (slice_ib_sig[87:66]),
    .ib_credit          (slice_ib_credit[7:6]),
    .ob_req             (slice_ob_req[15:12]),
    .ob_gnt             (slice_ob_gnt[15:12]),
    .ob_valid           (slice_ob_valid[7:6]),
    .ob_beat            (slice_ob_beat[7:6]),
    .ob_port            (slice_ob_port[7:6]),
    .ob_data            (slice_ob_data[2047:1536]),
    .ob_addr            (slice_ob_addr[295:222]),
    .ob_sig             (slice_ob_sig[87:66]),
    .ob_accept          (slice_ob_accept[15:12]),
    .fb_valid           (slice_fb_valid[7:6]),
    .fb_sig             (pair_fb_sig[43:33]),
    .fb_used            (pair_fb_used[3]),
    .fb_credit          (slice_fb_credit[7:6]),
    .cfg_predict_en     (pair_cfg_predict_en[3]),
    .cfg_dead_thresh    (pair_cfg_dead_thresh[15:12]),
    .cfg_flush          (pair_cfg_flush[3]),
    .st_init_busy       (slice_st_init_busy[7:6]),
    .st_flush_done      (slice_st_flush_done[7:6])
  );

  // SLICES

  iwc_slice u_slice_0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (),
    .ib_valid        (slice_ib_valid[0]),
    .ib_beat         (slice_ib_beat[0]),
    .ib_data         (slice_ib_data[255:0]),
    .ib_addr         (slice_ib_addr[36:0]),
    .ib_sig          (slice_ib_sig[10:0]),
    .ib_credit       (slice_ib_credit[0]),
    .ob_req          (slice_ob_req[1:0]),
    .ob_gnt          (slice_ob_gnt[1:0]),
    .ob_valid        (slice_ob_valid[0]),
    .ob_beat         (slice_ob_beat[0]),
    .ob_port         (slice_ob_port[0]),
    .ob_data         (slice_ob_data[255:0]),
    .ob_addr         (slice_ob_addr[36:0]),
    .ob_sig          (slice_ob_sig[10:0]),
    .ob_accept       (slice_ob_accept[1:0]),
    .fb_valid        (slice_fb_valid[0]),
    .fb_sig          (pair_fb_sig[10:0]),
    .fb_used         (pair_fb_used[0]),
    .fb_credit       (slice_fb_credit[0]),
    .cfg_predict_en  (pair_cfg_predict_en[0]),
    .cfg_dead_thresh (pair_cfg_dead_thresh[3:0]),
    .cfg_flush       (pair_cfg_flush[0]),
    .st_init_busy    (slice_st_init_busy[0]),
    .st_flush_done   (slice_st_flush_done[0])
  );

  iwc_slice u_slice_1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (),
    .ib_valid        (slice_ib_valid[1]),
    .ib_beat         (slice_ib_beat[1]),
    .ib_data         (slice_ib_data[511:256]),
    .ib_addr         (slice_ib_addr[73:37]),
    .ib_sig          (slice_ib_sig[21:11]),
    .ib_credit       (slice_ib_credit[1]),
    .ob_req          (slice_ob_req[3:2]),
    .ob_gnt          (slice_ob_gnt[3:2]),
    .ob_valid        (slice_ob_valid[1]),
    .ob_beat         (slice_ob_beat[1]),
    .ob_port         (slice_ob_port[1]),
    .ob_data         (slice_ob_data[511:256]),
    .ob_addr         (slice_ob_addr[73:37]),
    .ob_sig          (slice_ob_sig[21:11]),
    .ob_accept       (slice_ob_accept[3:2]),
    .fb_valid        (slice_fb_valid[1]),
    .fb_sig          (pair_fb_sig[10:0]),
    .fb_used         (pair_fb_used[0]),
    .fb_credit       (slice_fb_credit[1]),
    .cfg_predict_en  (pair_cfg_predict_en[0]),
    .cfg_dead_thresh (pair_cfg_dead_thresh[3:0]),
    .cfg_flush       (pair_cfg_flush[0]),
    .st_init_busy    (slice_st_init_busy[1]),
    .st_flush_done   (slice_st_flush_done[1])
  );

  iwc_slice u_slice_2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (),
    .ib_valid        (slice_ib_valid[2]),
    .ib_beat         (slice_ib_beat[2]),
    .ib_data         (slice_ib_data[767:512]),
    .ib_addr         (slice_ib_addr[110:74]),
    .ib_sig          (slice_ib_sig[32:22]),
    .ib_credit       (slice_ib_credit[2]),
    .ob_req          (slice_ob_req[5:4]),
    .ob_gnt          (slice_ob_gnt[5:4]),
    .ob_valid        (slice_ob_valid[2]),
    .ob_beat         (slice_ob_beat[2]),
    .ob_port         (slice_ob_port[2]),
    .ob_data         (slice_ob_data[767:512]),
    .ob_addr         (slice_ob_addr[110:74]),
    .ob_sig          (slice_ob_sig[32:22]),
    .ob_accept       (slice_ob_accept[5:4]),
    .fb_valid        (slice_fb_valid[2]),
    .fb_sig          (pair_fb_sig[21:11]),
    .fb_used         (pair_fb_used[1]),
    .fb_credit       (slice_fb_credit[2]),
    .cfg_predict_en  (pair_cfg_predict_en[1]),
    .cfg_dead_thresh (pair_cfg_dead_thresh[7:4]),
    .cfg_flush       (pair_cfg_flush[1]),
    .st_init_busy    (slice_st_init_busy[2]),
    .st_flush_done   (slice_st_flush_done[2])
  );

  iwc_slice u_slice_3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (),
    .ib_valid        (slice_ib_valid[3]),
    .ib_beat         (slice_ib_beat[3]),
    .ib_data         (slice_ib_data[1023:768]),
    .ib_addr         (slice_ib_addr[147:111]),
    .ib_sig          (slice_ib_sig[43:33]),
    .ib_credit       (slice_ib_credit[3]),
    .ob_req          (slice_ob_req[7:6]),
    .ob_gnt          (slice_ob_gnt[7:6]),
    .ob_valid        (slice_ob_valid[3]),
    .ob_beat         (slice_ob_beat[3]),
    .ob_port         (slice_ob_port[3]),
    .ob_data         (slice_ob_data[1023:768]),
    .ob_addr         (slice_ob_addr[147:111]),
    .ob_sig          (slice_ob_sig[43:33]),
    .ob_accept       (slice_ob_accept[7:6]),
    .fb_valid        (slice_fb_valid[3]),
    .fb_sig          (pair_fb_sig[21:11]),
    .fb_used         (pair_fb_used[1]),
    .fb_credit       (slice_fb_credit[3]),
    .cfg_predict_en  (pair_cfg_predict_en[1]),
    .cfg_dead_thresh (pair_cfg_dead_thresh[7:4]),
    .cfg_flush       (pair_cfg_flush[1]),
    .st_init_busy    (slice_st_init_busy[3]),
    .st_flush_done   (slice_st_flush_done[3])
  );

  iwc_slice u_slice_4 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (),
    .ib_valid        (slice_ib_valid[4]),
    .ib_beat         (slice_ib_beat[4]),
    .ib_data         (slice_ib_data[1279:1024]),
    .ib_addr         (slice_ib_addr[184:148]),
    .ib_sig          (slice_ib_sig[54:44]),
    .ib_credit       (slice_ib_credit[4]),
    .ob_req          (slice_ob_req[9:8]),
    .ob_gnt          (slice_ob_gnt[9:8]),
    .ob_valid        (slice_ob_valid[4]),
    .ob_beat         (slice_ob_beat[4]),
    .ob_port         (slice_ob_port[4]),
    .ob_data         (slice_ob_data[1279:1024]),
    .ob_addr         (slice_ob_addr[184:148]),
    .ob_sig          (slice_ob_sig[54:44]),
    .ob_accept       (slice_ob_accept[9:8]),
    .fb_valid        (slice_fb_valid[4]),
    .fb_sig          (pair_fb_sig[32:22]),
    .fb_used         (pair_fb_used[2]),
    .fb_credit       (slice_fb_credit[4]),
    .cfg_predict_en  (pair_cfg_predict_en[2]),
    .cfg_dead_thresh (pair_cfg_dead_thresh[11:8]),
    .cfg_flush       (pair_cfg_flush[2]),
    .st_init_busy    (slice_st_init_busy[4]),
    .st_flush_done   (slice_st_flush_done[4])
  );

  iwc_slice u_slice_5 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (),
    .ib_valid        (slice_ib_valid[5]),
    .ib_beat         (slice_ib_beat[5]),
    .ib_data         (slice_ib_data[1535:1280]),
    .ib_addr         (slice_ib_addr[221:185]),
    .ib_sig          (slice_ib_sig[65:55]),
    .ib_credit       (slice_ib_credit[5]),
    .ob_req          (slice_ob_req[11:10]),
    .ob_gnt          (slice_ob_gnt[11:10]),
    .ob_valid        (slice_ob_valid[5]),
    .ob_beat         (slice_ob_beat[5]),
    .ob_port         (slice_ob_port[5]),
    .ob_data         (slice_ob_data[1535:1280]),
    .ob_addr         (slice_ob_addr[221:185]),
    .ob_sig          (slice_ob_sig[65:55]),
    .ob_accept       (slice_ob_accept[11:10]),
    .fb_valid        (slice_fb_valid[5]),
    .fb_sig          (pair_fb_sig[32:22]),
    .fb_used         (pair_fb_used[2]),
    .fb_credit       (slice_fb_credit[5]),
    .cfg_predict_en  (pair_cfg_predict_en[2]),
    .cfg_dead_thresh (pair_cfg_dead_thresh[11:8]),
    .cfg_flush       (pair_cfg_flush[2]),
    .st_init_busy    (slice_st_init_busy[5]),
    .st_flush_done   (slice_st_flush_done[5])
  );

  iwc_slice u_slice_6 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (),
    .ib_valid        (slice_ib_valid[6]),
    .ib_beat         (slice_ib_beat[6]),
    .ib_data         (slice_ib_data[1791:1536]),
    .ib_addr         (slice_ib_addr[258:222]),
    .ib_sig          (slice_ib_sig[76:66]),
    .ib_credit       (slice_ib_credit[6]),
    .ob_req          (slice_ob_req[13:12]),
    .ob_gnt          (slice_ob_gnt[13:12]),
    .ob_valid        (slice_ob_valid[6]),
    .ob_beat         (slice_ob_beat[6]),
    .ob_port         (slice_ob_port[6]),
    .ob_data         (slice_ob_data[1791:1536]),
    .ob_addr         (slice_ob_addr[258:222]),
    .ob_sig          (slice_ob_sig[76:66]),
    .ob_accept       (slice_ob_accept[13:12]),
    .fb_valid        (slice_fb_valid[6]),
    .fb_sig          (pair_fb_sig[43:33]),
    .fb_used         (pair_fb_used[3]),
    .fb_credit       (slice_fb_credit[6]),
    .cfg_predict_en  (pair_cfg_predict_en[3]),
    .cfg_dead_thresh (pair_cfg_dead_thresh[15:12]),
    .cfg_flush       (pair_cfg_flush[3]),
    .st_init_busy    (slice_st_init_busy[6]),
    .st_flush_done   (slice_st_flush_done[6])
  );

  iwc_slice u_slice_7 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (),
    .ib_valid        (slice_ib_valid[7]),
    .ib_beat         (slice_ib_beat[7]),
    .ib_data         (slice_ib_data[2047:1792]),
    .ib_addr         (slice_ib_addr[295:259]),
    .ib_sig          (slice_ib_sig[87:77]),
    .ib_credit       (slice_ib_credit[7]),
    .ob_req          (slice_ob_req[15:14]),
    .ob_gnt          (slice_ob_gnt[15:14]),
    .ob_valid        (slice_ob_valid[7]),
    .ob_beat         (slice_ob_beat[7]),
    .ob_port         (slice_ob_port[7]),
    .ob_data         (slice_ob_data[2047:1792]),
    .ob_addr         (slice_ob_addr[295:259]),
    .ob_sig          (slice_ob_sig[87:77]),
    .ob_accept       (slice_ob_accept[15:14]),
    .fb_valid        (slice_fb_valid[7]),
    .fb_sig          (pair_fb_sig[43:33]),
    .fb_used         (pair_fb_used[3]),
    .fb_credit       (slice_fb_credit[7]),
    .cfg_predict_en  (pair_cfg_predict_en[3]),
    .cfg_dead_thresh (pair_cfg_dead_thresh[15:12]),
    .cfg_flush       (pair_cfg_flush[3]),
    .st_init_busy    (slice_st_init_busy[7]),
    .st_flush_done   (slice_st_flush_done[7])
  );

  // DRAIN SCHEDULER
  wire       port_accept_llc;
  wire       port_accept_mem;
  wire       arrive_llc;
  wire [2:0] arrive_llc_slice;
  wire       arrive_mem;
  wire [2:0] arrive_mem_slice;

  iwc_drain_scheduler #(
    .QUEUE_LINES   (QUEUE_LINES),
    .GRANT_TO_LANE (GRANT_TO_LANE)
  ) u_scheduler (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .request          (request),
    .accept_llc       (port_accept_llc),
    .accept_mem       (port_accept_mem),
    .grant            (grant),
    .arrive_llc       (arrive_llc),
    .arrive_llc_slice (arrive_llc_slice),
    .arrive_mem       (arrive_mem),
    .arrive_mem_slice (arrive_mem_slice)
  );

  // OUTPUT QUEUES
  iwc_output_queue #(
    .WIDTH (563),
    .LINES (QUEUE_LINES)
  ) u_queue_llc (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .arrive        (arrive_llc),
    .arrive_slice  (arrive_llc_slice),
    .lane          (llc_chain[562:0]),
    .port_valid    (llc_valid),
    .port_ready    (llc_ready),
    .port_payload  ({llc_sig, llc_addr, llc_data}),
    .accept        (port_accept_llc),
    .accept_return (accept_llc)
  );

  iwc_output_queue #(
    .WIDTH (552),
    .LINES (QUEUE_LINES)
  ) u_queue_mem (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .arrive        (arrive_mem),
    .arrive_slice  (arrive_mem_slice),
    .lane          (mem_chain[551:0]),
    .port_valid    (mem_valid),
    .port_ready    (mem_ready),
    .port_payload  ({mem_addr, mem_data}),
    .accept        (port_accept_mem),
    .accept_return (accept_mem)
  );

  // FEEDBACK
  wire fb_push;

  iwc_feedback_router #(
    .FB_CREDITS (FB_CREDITS)
  ) u_feedback (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .allow         (~core_busy),
    .fb_valid      (fb_valid),
    .fb_ready      (fb_ready),
    .fb_data       (fb_data[51:0]),
    .push          (fb_push),
    .credit_return (fb_credit_return),
    .send_valid    (fb_send_valid),
    .send_sig      (fb_send_sig),
    .send_used     (fb_send_used)
  );

  // REGISTER BLOCK
  wire        port_req;
  wire        port_write;
  wire [3:0]  port_index;
  wire [4:0]  port_wdata;
  wire        core_ack;
  wire        core_err;
  wire [31:0] core_rdata;

  iwc_reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .core_req   (port_req),
    .core_write (port_write),
    .core_index (port_index),
    .core_wdata (port_wdata),
    .core_ack   (core_ack),
    .core_err   (core_err),
    .core_rdata (core_rdata),
    .core_busy  (core_busy)
  );

  iwc_reg_core u_reg_core (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .port_req        (port_req),
    .port_write      (port_write),
    .port_index      (port_index),
    .port_wdata      (port_wdata),
    .core_ack        (core_ack),
    .core_err        (core_err),
    .core_rdata      (core_rdata),
    .core_busy       (core_busy),
    .flush_busy      (flush_busy),
    .flush_start     (flush_start),
    .cfg_predict_en  (cfg_predict_en),
    .cfg_dead_thresh (cfg_dead_thresh),
    .lines_in0       (push0),
    .lines_in1       (push1),
    .drain_llc       (port_accept_llc),
    .drain_mem       (port_accept_mem),
    .feedback        (fb_push)
  );

  // FLUSH CONTROL
  // The readys must be low as well as the stages empty, since a ready
  // register still high can take a line in the same cycle.
  wire ports_quiet;

  assign ports_quiet = ~in0_ready & ~in1_ready & ~(|slot_valid0) & ~(|slot_valid1);

  iwc_flush_control u_flush (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .init_busy    (init_busy),
    .flush_done   (flush_done),
    .station_idle (station_idle),
    .ports_quiet  (ports_quiet),
    .credits_home (credits_home),
    .flush_start  (flush_start),
    .core_busy    (core_busy),
    .flush_busy   (flush_busy),
    .cfg_flush    (cfg_flush)
  );

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = 9'd0;

  // LANE CHECKS
  // Each line must be on its lane exactly GRANT_TO_LANE cycles after its
  // grant, which also keeps every lane to one driver.
  wire [7:0] expect_llc;
  wire [7:0] expect_mem;

  assign expect_llc = {8{arrive_llc}} & (8'h01 << arrive_llc_slice);
  assign expect_mem = {8{arrive_mem}} & (8'h01 << arrive_mem_slice);

  always @(posedge clk_core)
    if (core_rst_n && checks_armed) begin
      assert ((drive_llc & (drive_llc - 8'h01)) == 8'h00);
      assert ((drive_mem & (drive_mem - 8'h01)) == 8'h00);
      assert (drive_llc == expect_llc);
      assert (drive_mem == expect_mem);
    end

endmodule
