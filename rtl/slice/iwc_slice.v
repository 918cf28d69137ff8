// One slice of the inbound write cache, hardened once and placed eight times.
module iwc_slice (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]   scan_in,            // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1:0]   scan_out,

  input  wire         ib_valid,
  input  wire         ib_beat,
  input  wire [255:0] ib_data,
  input  wire [36:0]  ib_addr,
  input  wire [10:0]  ib_sig,
  output wire         ib_credit,

  output wire [1:0]   ob_req,
  input  wire [1:0]   ob_gnt,
  output wire         ob_valid,
  output wire         ob_beat,
  output wire         ob_port,
  output wire [255:0] ob_data,
  output wire [36:0]  ob_addr,
  output wire [10:0]  ob_sig,
  input  wire [1:0]   ob_accept,

  input  wire         fb_valid,
  input  wire [10:0]  fb_sig,
  input  wire         fb_used,
  output wire         fb_credit,

  input  wire         cfg_predict_en,
  input  wire [3:0]   cfg_dead_thresh,
  input  wire         cfg_flush,
  output wire         st_init_busy,
  output wire         st_flush_done
);

  // CHECKS ARMED
  // The assertions wait for a first reset, since a simulation that starts from
  // random register values means nothing before it. The flag drives only them.
  /* verilator lint_off PROCASSINIT */
  reg checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk_core)
    if (!rst_core_n)
      checks_armed <= 1'b1;

  assign scan_out = 2'b00;

  // CONFIGURATION REGISTER

  reg       predict_enable;
  reg [3:0] dead_threshold;

  always @(posedge clk_core) begin
    predict_enable <= cfg_predict_en;
    dead_threshold <= cfg_dead_thresh;
  end

  // UNIT CONNECTIONS

  wire         head_valid;
  wire [36:0]  head_addr;
  wire [10:0]  head_sig;
  wire         dispatch_line;
  wire         dispatch_flush;
  wire [3:0]   dispatch_slot;
  wire [2:0]   dispatch_drain;
  wire         drain_free;
  wire         pipe_busy;
  wire         dead;

  wire         decision_valid;
  wire         decision_flush;
  wire [2:0]   decision_way;
  wire [36:0]  decision_addr;
  wire         decision_victim;
  wire [36:0]  decision_victim_addr;
  wire [10:0]  decision_victim_sig;
  wire         decision_victim_port;
  wire         decision_more;
  wire [2:0]   decision_drain;
  wire [3:0]   decision_slot;

  wire         release_line;
  wire [511:0] release_data;
  wire [511:0] victim_data;

  wire [3:0]   send_slot;
  wire [36:0]  send_addr;
  wire [1:0]   accept_free;
  wire [3:0]   accept_slot_llc;
  wire [3:0]   accept_slot_mem;

  wire         init_busy;
  wire         init_tag_write;
  wire [6:0]   init_row;
  wire         flush_sweep;
  wire         flush_request;
  wire [4:0]   flush_set;
  wire         queue_empty;
  wire         staging_empty;
  wire         drain_empty;

  // INPUT QUEUE

  iwc_slice_inq u_inq (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .ib_valid     (ib_valid),
    .ib_beat      (ib_beat),
    .ib_data      (ib_data),
    .ib_addr      (ib_addr),
    .ib_sig       (ib_sig),
    .ib_credit    (ib_credit),
    .head_valid   (head_valid),
    .head_addr    (head_addr),
    .head_sig     (head_sig),
    .dispatch_line   (dispatch_line),
    .release_line (release_line),
    .release_data (release_data),
    .empty        (queue_empty)
  );

  // STAGING AND DISPATCH

  iwc_slice_staging u_staging (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .head_valid           (head_valid),
    .head_addr            (head_addr),
    .pipe_busy            (pipe_busy),
    .init_busy            (init_busy),
    .flush_sweep          (flush_sweep),
    .flush_request        (flush_request),
    .drain_free           (drain_free),
    .dispatch_line           (dispatch_line),
    .dispatch_flush          (dispatch_flush),
    .dispatch_slot           (dispatch_slot),
    .decision_valid       (decision_valid),
    .decision_flush       (decision_flush),
    .decision_addr        (decision_addr),
    .decision_victim      (decision_victim),
    .decision_victim_addr (decision_victim_addr),
    .decision_slot        (decision_slot),
    .accept_free          (accept_free),
    .accept_slot_llc      (accept_slot_llc),
    .accept_slot_mem      (accept_slot_mem),
    .read_slot            (send_slot),
    .read_addr            (send_addr),
    .empty                (staging_empty)
  );

  // TAG PIPELINE

  iwc_slice_tagpipe u_tagpipe (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .dispatch_line           (dispatch_line),
    .dispatch_flush          (dispatch_flush),
    .flush_sweep          (flush_sweep),
    .flush_set            (flush_set),
    .head_addr            (head_addr),
    .head_sig             (head_sig),
    .dispatch_drain          (dispatch_drain),
    .dispatch_slot           (dispatch_slot),
    .pipe_busy            (pipe_busy),
    .init_tag_write       (init_tag_write),
    .init_set             (init_row[4:0]),
    .dead                 (dead),
    .decision_valid       (decision_valid),
    .decision_flush       (decision_flush),
    .decision_way         (decision_way),
    .decision_addr        (decision_addr),
    .decision_victim      (decision_victim),
    .decision_victim_addr (decision_victim_addr),
    .decision_victim_sig  (decision_victim_sig),
    .decision_victim_port (decision_victim_port),
    .decision_more        (decision_more),
    .decision_drain       (decision_drain),
    .decision_slot        (decision_slot)
  );

  // COUNTERS

  iwc_slice_counter u_counter (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .fb_valid       (fb_valid),
    .fb_sig         (fb_sig),
    .fb_used        (fb_used),
    .fb_credit      (fb_credit),
    .init_busy      (init_busy),
    .init_row       (init_row),
    .lookup         (dispatch_line),
    .lookup_sig     (head_sig),
    .predict_enable (predict_enable),
    .dead_threshold (dead_threshold),
    .dead           (dead)
  );

  // DATA ARRAYS

  iwc_slice_datapath u_datapath (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .decision_valid  (decision_valid),
    .decision_flush  (decision_flush),
    .decision_victim (decision_victim),
    .decision_set    (decision_addr[4:0]),
    .decision_way    (decision_way),
    .release_line    (release_line),
    .release_data    (release_data),
    .victim_data     (victim_data)
  );

  // DRAIN

  iwc_slice_drain u_drain (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .dispatch                (dispatch_line | dispatch_flush),
    .drain_free           (drain_free),
    .dispatch_drain          (dispatch_drain),
    .decision_valid       (decision_valid),
    .decision_victim      (decision_victim),
    .decision_victim_port (decision_victim_port),
    .decision_victim_sig  (decision_victim_sig),
    .decision_drain       (decision_drain),
    .decision_slot        (decision_slot),
    .victim_data          (victim_data),
    .ob_req               (ob_req),
    .ob_gnt               (ob_gnt),
    .ob_valid             (ob_valid),
    .ob_beat              (ob_beat),
    .ob_port              (ob_port),
    .ob_data              (ob_data),
    .ob_addr              (ob_addr),
    .ob_sig               (ob_sig),
    .ob_accept            (ob_accept),
    .send_slot            (send_slot),
    .send_addr            (send_addr),
    .accept_free          (accept_free),
    .accept_slot_llc      (accept_slot_llc),
    .accept_slot_mem      (accept_slot_mem),
    .empty                (drain_empty)
  );

  // SEQUENCERS

  iwc_slice_seq u_seq (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .init_busy         (init_busy),
    .st_init_busy      (st_init_busy),
    .init_tag_write    (init_tag_write),
    .init_row          (init_row),
    .cfg_flush         (cfg_flush),
    .dispatch_flush       (dispatch_flush),
    .decision_valid    (decision_valid),
    .decision_flush    (decision_flush),
    .decision_more     (decision_more),
    .idle              (~pipe_busy & ~decision_valid & staging_empty & drain_empty),
    .flush_sweep       (flush_sweep),
    .flush_request     (flush_request),
    .flush_set         (flush_set),
    .st_flush_done     (st_flush_done)
  );

  // CHECKS

  always @(posedge clk_core) begin
    if (rst_core_n && checks_armed) begin
      assert (!(cfg_flush && !queue_empty))
        else $error("flush command with lines in the input queue");
    end
  end

endmodule
