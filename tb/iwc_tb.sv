module iwc_tb;
  import iwc_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [7:0]  REG_ID          = 8'h00;
  localparam bit [7:0]  REG_PORT_STATUS = 8'h04;
  localparam bit [7:0]  REG_CONTROL     = 8'h10;
  localparam bit [7:0]  REG_FLUSH       = 8'h14;
  localparam bit [7:0]  REG_LINES_IN    = 8'h20;
  localparam bit [7:0]  REG_DRAINS_LLC  = 8'h24;
  localparam bit [7:0]  REG_DRAINS_MEM  = 8'h28;
  localparam bit [7:0]  REG_FEEDBACK    = 8'h2C;
  localparam bit [31:0] ID_VALUE        = 32'h4957_4301;
  localparam bit [31:0] CONTROL_RESET   = 32'h0000_0081;

  localparam int SWEEP_CYCLES     = 128;
  localparam int READY_RISE_LIMIT = 200;   // sweep plus synchronizers and port registers
  localparam int REG_WAIT_LIMIT   = 200;   // clk_reg cycles
  localparam int WINDOW_CYCLES    = 4000;
  localparam int WATCHDOG_US      = 60;

  localparam bit [10:0] SIG_LIVE  = 11'h0C3;
  localparam bit [10:0] SIG_LIVE2 = 11'h2F0;
  localparam bit [10:0] SIG_DEAD  = 11'h1A5;
  localparam bit [10:0] SIG_DEAD2 = 11'h7E2;

  // CLOCKS AND RESETS
  real  period_ns = 1.176;
  real  reg_period_ns = 10.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(reg_period_ns / 3.0);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  // DUT PORTS
  logic         in_valid [2] = '{1'b0, 1'b0};
  logic         in_ready [2];
  logic [39:0]  in_addr [2] = '{'0, '0};
  logic [511:0] in_data [2] = '{'0, '0};
  logic [10:0]  in_sig [2] = '{'0, '0};
  logic         llc_valid;
  logic         llc_ready = 1'b1;
  logic [39:0]  llc_addr;
  logic [511:0] llc_data;
  logic [10:0]  llc_sig;
  logic         mem_valid;
  logic         mem_ready = 1'b1;
  logic [39:0]  mem_addr;
  logic [511:0] mem_data;
  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [63:0]  fb_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_err;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h0;
  logic [31:0]  reg_wdata = 32'h0;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  iwc_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .in0_valid  (in_valid[0]),
    .in0_ready  (in_ready[0]),
    .in0_addr   (in_addr[0]),
    .in0_data   (in_data[0]),
    .in0_sig    (in_sig[0]),
    .in1_valid  (in_valid[1]),
    .in1_ready  (in_ready[1]),
    .in1_addr   (in_addr[1]),
    .in1_data   (in_data[1]),
    .in1_sig    (in_sig[1]),
    .llc_valid  (llc_valid),
    .llc_ready  (llc_ready),
    .llc_addr   (llc_addr),
    .llc_data   (llc_data),
    .llc_sig    (llc_sig),
    .mem_valid  (mem_valid),
    .mem_ready  (mem_ready),
    .mem_addr   (mem_addr),
    .mem_data   (mem_data),
    .fb_valid   (fb_valid),
    .fb_ready   (fb_ready),
    .fb_data    (fb_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (9'h0),
    .scan_out   (scan_out)
  );

  // RUN STATE
  iwc_model  model;
  string     test_name = "workload";
  int        seed = 1;
  longint    cycle = 0;
  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int range);
    return int'(random32() % range);
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // STIMULUS QUEUES
  typedef struct {
    bit [39:0] addr;
    bit [10:0] sig;
    int        mark;        // test label recorded at the handshake
    int        wait_mark;   // present only after this label was accepted
    int        wait_delay;  // cycles after that handshake
  } item_t;

  item_t      in_queue [2][$];
  bit         in_pause [2] = '{1'b0, 1'b0};
  int         in_gap [2] = '{0, 0};  // percent of idle cycles
  int         in_mark [2] = '{0, 0};
  longint     mark_cycle [int];
  bit [63:0]  fb_queue [$];
  int         fb_gap = 0;
  int         next_token = 1;

  int         out_ready_percent [2] = '{100, 100};
  bit         out_block [2] = '{1'b0, 1'b0};
  longint     out_block_until [2] = '{0, 0};

  // Values for the next quarter-period drive point
  logic         in_valid_next [2] = '{1'b0, 1'b0};
  logic [39:0]  in_addr_next [2] = '{'0, '0};
  logic [511:0] in_data_next [2] = '{'0, '0};
  logic [10:0]  in_sig_next [2] = '{'0, '0};
  logic         out_ready_next [2] = '{1'b1, 1'b1};
  logic         fb_valid_next = 1'b0;
  logic [63:0]  fb_data_next = '0;

  // COUNTS
  longint lines_in = 0;
  longint drains_llc = 0;
  longint drains_mem = 0;
  longint feedback_in = 0;
  longint in_wait [2] = '{0, 0};  // valid and not ready
  longint channel_lines [2] = '{0, 0};
  longint out_wait [2] = '{0, 0};
  longint fb_handshakes_total = 0;
  longint core_resets_seen = 0;

  // RESET AND FLUSH OBSERVATION
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  bit     core_sweeping = 1'b1;
  bit     core_reset_acted = 1'b0;  // outputs mean nothing before the first reset
  longint ready_rise_cycle [2] = '{-1, -1};
  longint last_ready_cycle [2] = '{-1, -1};
  longint first_accept_cycle [2] = '{-1, -1};
  bit     flush_window = 1'b0;  // FLUSH write between request and acknowledge
  longint flush_ack_cycle = -1;
  longint first_accept_after_flush = -1;
  longint first_feedback_after_flush = -1;

  // Previous outbound samples for the hold rule
  logic         llc_valid_prev = 1'b0;
  logic         llc_ready_prev = 1'b0;
  logic         mem_valid_prev = 1'b0;
  logic         mem_ready_prev = 1'b0;
  logic [39:0]  llc_addr_prev = '0;
  logic [39:0]  mem_addr_prev = '0;
  logic [511:0] llc_data_prev = '0;
  logic [511:0] mem_data_prev = '0;
  logic [10:0]  llc_sig_prev = '0;

  // CORE CLOCK MONITOR
  always @(posedge clk_core) begin
    cycle++;
    model.now = cycle;

    // resets seen at this edge
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_sweeping = 1'b1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    if (core_reset_acted) observe();
    if (core_low_edges == 3) core_reset_acted = 1'b1;
    drive_next();
  end

  function automatic void observe();
    if (core_low_edges >= 4 || (core_sweeping && rst_core_n && core_high_edges <= SWEEP_CYCLES)) begin
      if (in_ready[0] || in_ready[1] || fb_ready || llc_valid || mem_valid)
        fail($sformatf("a fabric ready or valid is 1 %s (in %b%b fb %b llc %b mem %b)",
                       rst_core_n ? $sformatf("%0d cycles after the core reset", core_high_edges)
                                  : "during the core reset",
                       in_ready[0], in_ready[1], fb_ready, llc_valid, mem_valid));
    end
    if (core_sweeping && rst_core_n && (llc_valid || mem_valid) && !(in_ready[0] || in_ready[1]))
      fail("a drain is offered before the init sweep is done");
    if (core_sweeping && rst_core_n && (in_ready[0] || in_ready[1])) begin
      core_sweeping = 1'b0;
      $display("%s cycle %0d: inbound ready %0d cycles after the core reset", test_name, cycle,
               core_high_edges);
    end
    if (core_sweeping && rst_core_n && core_high_edges == READY_RISE_LIMIT)
      fail($sformatf("inbound readys still 0 %0d cycles after the core reset", READY_RISE_LIMIT));

    // inbound, channel 0 first
    for (int k = 0; k < 2; k++) begin
      if (in_valid[k] && !in_ready[k]) in_wait[k]++;
      if (in_valid[k] && in_ready[k]) begin
        model.accept(int'(in_data[k][31:0]));
        if (flush_window) model.lose_exact(slice_of(in_addr[k]));
        if (flush_ack_cycle >= 0 && first_accept_after_flush < 0) first_accept_after_flush = cycle;
        if (first_accept_cycle[k] < 0) first_accept_cycle[k] = cycle;
        if (in_mark[k] != 0) mark_cycle[in_mark[k]] = cycle;
        channel_lines[k]++;
        lines_in++;
      end
      if (in_ready[k] && ready_rise_cycle[k] < 0) ready_rise_cycle[k] = cycle;
      if (in_ready[k]) last_ready_cycle[k] = cycle;
    end

    // feedback
    if (fb_valid && fb_ready) begin
      model.feedback(fb_data);
      feedback_in++;
      fb_handshakes_total++;
      if (flush_ack_cycle >= 0 && first_feedback_after_flush < 0) first_feedback_after_flush = cycle;
    end

    // outbound
    if (llc_valid && !llc_ready) out_wait[PORT_LLC]++;
    if (mem_valid && !mem_ready) out_wait[PORT_MEM]++;
    if (llc_valid && llc_ready) begin
      model.drain(PORT_LLC, llc_addr, llc_data, llc_sig);
      drains_llc++;
    end
    if (mem_valid && mem_ready) begin
      model.drain(PORT_MEM, mem_addr, mem_data, 11'h0);
      drains_mem++;
    end

    // hold rule on the outbound ports
    if (rst_core_n && core_low_edges == 0) begin
      if (llc_valid_prev && !llc_ready_prev &&
          (!llc_valid || llc_addr != llc_addr_prev || llc_data != llc_data_prev || llc_sig != llc_sig_prev))
        fail($sformatf("llc offer of line %h changed before it was taken", llc_addr_prev));
      if (mem_valid_prev && !mem_ready_prev &&
          (!mem_valid || mem_addr != mem_addr_prev || mem_data != mem_data_prev))
        fail($sformatf("mem offer of line %h changed before it was taken", mem_addr_prev));
    end
    llc_valid_prev = llc_valid;
    llc_ready_prev = llc_ready;
    llc_addr_prev = llc_addr;
    llc_data_prev = llc_data;
    llc_sig_prev = llc_sig;
    mem_valid_prev = mem_valid;
    mem_ready_prev = mem_ready;
    mem_addr_prev = mem_addr;
    mem_data_prev = mem_data;

    // Lines accepted up to the third edge are lost with the rest of the core state.
    if (core_low_edges == 3) begin
      model.reset_core();
      lines_in = 0;
      drains_llc = 0;
      drains_mem = 0;
      feedback_in = 0;
      core_resets_seen++;
      ready_rise_cycle[0] = -1;
      ready_rise_cycle[1] = -1;
      first_accept_cycle[0] = -1;
      first_accept_cycle[1] = -1;
    end
  endfunction

  // SOURCES AND SINKS
  function automatic void drive_next();
    for (int k = 0; k < 2; k++) begin
      bit gate_open;
      in_valid_next[k] = in_valid[k] && !in_ready[k];
      if (!in_valid_next[k] && !in_pause[k] && in_queue[k].size() != 0) begin
        item_t item = in_queue[k][0];
        gate_open = (item.wait_mark == 0) ||
                    (mark_cycle.exists(item.wait_mark) && cycle >= mark_cycle[item.wait_mark] + item.wait_delay);
        if (gate_open && (in_gap[k] == 0 || !chance(in_gap[k]))) begin
          void'(in_queue[k].pop_front());
          model.present(next_token, item.addr, item.sig, k);
          in_valid_next[k] = 1'b1;
          in_addr_next[k] = item.addr;
          in_sig_next[k] = item.sig;
          in_data_next[k] = line_data(next_token, item.addr);
          in_mark[k] = item.mark;
          next_token++;
        end
      end
    end

    fb_valid_next = fb_valid && !fb_ready;
    if (!fb_valid_next && fb_queue.size() != 0 && (fb_gap == 0 || !chance(fb_gap))) begin
      fb_valid_next = 1'b1;
      fb_data_next = fb_queue.pop_front();
    end

    for (int port = 0; port < 2; port++)
      out_ready_next[port] = !out_block[port] && cycle >= out_block_until[port] &&
                             (out_ready_percent[port] >= 100 || chance(out_ready_percent[port]));
  endfunction

  // Inputs change a quarter period after the edge, clear of both clock edges.
  always @(posedge clk_core) begin
    #(period_ns / 4.0);
    for (int k = 0; k < 2; k++) begin
      in_valid[k] = in_valid_next[k];
      in_addr[k] = in_addr_next[k];
      in_data[k] = in_data_next[k];
      in_sig[k] = in_sig_next[k];
    end
    llc_ready = out_ready_next[PORT_LLC];
    mem_ready = out_ready_next[PORT_MEM];
    fb_valid = fb_valid_next;
    fb_data = fb_data_next;
  end

  // SLICE ALONE
  // A second copy of the slice, driven by the bench alone, shows the slice's own
  // outputs in reset, which no top port shows. Nothing is sent to it, so every
  // output but st_init_busy stays 0 once its reset has acted. It is reset from
  // power-up and again in mid-sweep, and its clock stops when the check is done.
  localparam int LONE_SWEEP_ROWS = 128;
  localparam int LONE_SWEEP_LIMIT = 150;

  logic         lone_clock_on = 1'b1;
  logic         lone_rst_n = 1'b0;
  wire          lone_clk = clk_core & lone_clock_on;
  wire          lone_ib_credit;
  wire [1:0]    lone_ob_req;
  wire          lone_ob_valid;
  wire          lone_ob_beat;
  wire          lone_ob_port;
  wire [255:0]  lone_ob_data;
  wire [36:0]   lone_ob_addr;
  wire [10:0]   lone_ob_sig;
  wire          lone_fb_credit;
  wire          lone_st_init_busy;
  wire          lone_st_flush_done;
  wire [1:0]    lone_scan_out;

  iwc_slice lone_slice (
    .clk_core        (lone_clk),
    .rst_core_n      (lone_rst_n),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (lone_scan_out),
    .ib_valid        (1'b0),
    .ib_beat         (1'b0),
    .ib_data         (256'd0),
    .ib_addr         (37'd0),
    .ib_sig          (11'd0),
    .ib_credit       (lone_ib_credit),
    .ob_req          (lone_ob_req),
    .ob_gnt          (2'b00),
    .ob_valid        (lone_ob_valid),
    .ob_beat         (lone_ob_beat),
    .ob_port         (lone_ob_port),
    .ob_data         (lone_ob_data),
    .ob_addr         (lone_ob_addr),
    .ob_sig          (lone_ob_sig),
    .ob_accept       (2'b00),
    .fb_valid        (1'b0),
    .fb_sig          (11'd0),
    .fb_used         (1'b0),
    .fb_credit       (lone_fb_credit),
    .cfg_predict_en  (1'b1),
    .cfg_dead_thresh (4'd8),
    .cfg_flush       (1'b0),
    .st_init_busy    (lone_st_init_busy),
    .st_flush_done   (lone_st_flush_done)
  );

  int lone_high_edges = 0;   // since its reset ended
  bit lone_reset_acted = 1'b0;
  bit lone_done = 1'b0;

  always @(posedge lone_clk) begin
    if (!lone_rst_n) begin
      lone_high_edges = 0;
      lone_reset_acted = 1'b1;
    end else begin
      lone_high_edges++;
    end
  end

  // Outputs are judged mid-cycle, after the edge that set them.
  always @(negedge clk_core) begin
    if (lone_clock_on && lone_reset_acted) begin
      if (lone_ib_credit || lone_ob_req != 2'b00 || lone_ob_valid || lone_fb_credit || lone_st_flush_done)
        fail($sformatf("a slice with no traffic drives ib_credit %b ob_req %b ob_valid %b fb_credit %b st_flush_done %b %s",
                       lone_ib_credit, lone_ob_req, lone_ob_valid, lone_fb_credit, lone_st_flush_done,
                       lone_rst_n ? $sformatf("%0d cycles after its reset", lone_high_edges) : "in its reset"));
      if (!lone_rst_n && !lone_st_init_busy)
        fail("slice st_init_busy is 0 in its reset");
      if (lone_rst_n && !lone_st_init_busy && lone_high_edges < LONE_SWEEP_ROWS)
        fail($sformatf("slice st_init_busy fell %0d cycles after its reset, before the %0d-row init sweep could end",
                       lone_high_edges, LONE_SWEEP_ROWS));
    end
  end

  // TAG MACROS OF THE SLICE ALONE
  // The tag macro models count their accesses by instance path. With no
  // traffic, the sweep after the second reset must write each set of each
  // macro exactly once, and nothing may enable a macro after it.
  localparam int LONE_TAG_MACROS = 8;
  localparam int LONE_TAG_SETS = 32;

  string       lone_tags [$];
  int unsigned lone_sweep_writes = 0;
  int unsigned lone_idle_enables = 0;

  function automatic void lone_tags_find(string prefix);
    foreach (iwc_ram_access_pkg::enables[path])
      if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix)
        lone_tags.push_back(path);
    if (lone_tags.size() != LONE_TAG_MACROS)
      fail($sformatf("the slice alone has %0d tag macros that count their accesses, not %0d",
                     lone_tags.size(), LONE_TAG_MACROS));
  endfunction

  function automatic void lone_tags_check_sweep();
    foreach (lone_tags[m]) begin
      int unsigned writes = 0;
      int          wrong_sets = 0;
      int          first_wrong = -1;
      for (int set = 0; set < LONE_TAG_SETS; set++) begin
        int unsigned times = iwc_ram_access_pkg::writes_at(lone_tags[m], set);
        writes += times;
        if (times != 1) begin
          wrong_sets++;
          if (first_wrong < 0) first_wrong = set;
        end
      end
      if (wrong_sets != 0)
        fail($sformatf("the init sweep wrote set %0d of tag macro %s %0d times, not once (%0d of %0d sets wrong)",
                       first_wrong, lone_tags[m], iwc_ram_access_pkg::writes_at(lone_tags[m], first_wrong),
                       wrong_sets, LONE_TAG_SETS));
      if (iwc_ram_access_pkg::enables[lone_tags[m]] != writes)
        fail($sformatf("tag macro %s was enabled in %0d cycles of the init sweep, for %0d writes", lone_tags[m],
                       iwc_ram_access_pkg::enables[lone_tags[m]], writes));
      lone_sweep_writes += writes;
    end
  endfunction

  function automatic void lone_tags_check_idle();
    foreach (lone_tags[m]) begin
      if (iwc_ram_access_pkg::enables[lone_tags[m]] != 0)
        fail($sformatf("tag macro %s was enabled in %0d cycles after the init sweep, with no lookup or flush",
                       lone_tags[m], iwc_ram_access_pkg::enables[lone_tags[m]]));
      lone_idle_enables += iwc_ram_access_pkg::enables[lone_tags[m]];
    end
  endfunction

  initial begin
    repeat (4) @(posedge clk_core);
    #(period_ns / 4.0);
    lone_rst_n = 1'b1;
    repeat (60) @(posedge clk_core);
    #(period_ns / 4.0);
    lone_rst_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #(period_ns / 4.0);
    lone_rst_n = 1'b1;
    lone_tags_find($sformatf("%m.lone_slice."));
    foreach (lone_tags[m]) iwc_ram_access_pkg::clear(lone_tags[m]);
    while (lone_st_init_busy && lone_high_edges < LONE_SWEEP_LIMIT) @(negedge clk_core);
    if (lone_st_init_busy)
      fail($sformatf("slice st_init_busy still 1 %0d cycles after its reset", LONE_SWEEP_LIMIT));
    $display("%s: slice alone, st_init_busy fell %0d cycles after its second reset", test_name, lone_high_edges);
    lone_tags_check_sweep();
    foreach (lone_tags[m]) iwc_ram_access_pkg::clear(lone_tags[m]);
    repeat (16) @(negedge clk_core);
    lone_tags_check_idle();
    $display("%s: slice alone, %0d tag macros, %0d writes in the sweep, %0d enables in the 16 cycles after it",
             test_name, lone_tags.size(), lone_sweep_writes, lone_idle_enables);
    lone_clock_on = 1'b0;
    lone_done = 1'b1;
  end

  // REGISTER PORT MONITOR
  int  reg_low_edges = 0;
  bit  reg_ack_prev = 1'b0;
  int  reg_requested = 0;
  int  reg_acknowledged = 0;
  int  reg_cut = 0;

  bit  reg_reset_acted = 1'b0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) reg_low_edges++;
    else reg_low_edges = 0;
    if (reg_low_edges == 3) reg_reset_acted = 1'b1;
    if (reg_low_edges >= 4 && (reg_ack || reg_err))
      fail("reg_ack or reg_err is 1 during the register reset");
    if (reg_reset_acted && rst_reg_n && reg_ack && !reg_ack_prev && !reg_req)
      fail("reg_ack rose with no request");
    reg_ack_prev = reg_ack;
  end

  // REGISTER ACCESS
  // One process drives the port, so that the access sequence is built once.
  bit        agent_start = 1'b0;
  bit        agent_done = 1'b0;
  bit        agent_write = 1'b0;
  bit [7:0]  agent_addr = '0;
  bit [31:0] agent_wdata = '0;
  int        agent_hold = 0;
  bit [31:0] agent_rdata = '0;
  bit        agent_err = 1'b0;
  bit        agent_aborted = 1'b0;  // the register reset cut the access short
  longint    agent_request_cycle = 0;
  int        agent_request_order = 0;   // inbound handshakes counted when reg_req rose
  longint    agent_ack_cycle = 0;

  initial forever begin
    int waited;
    wait (agent_start);
    agent_aborted = 1'b0;
    agent_rdata = '0;
    agent_err = 1'b0;
    @(posedge clk_reg);
    #(reg_period_ns / 4.0);
    reg_write = agent_write;
    reg_addr = agent_addr;
    reg_wdata = agent_wdata;
    reg_req = 1'b1;
    reg_requested++;
    agent_request_cycle = cycle;
    agent_request_order = model.next_order;
    if (agent_write && agent_addr == REG_FLUSH && agent_wdata[0]) begin
      model.flush_start();
      flush_window = 1'b1;
    end

    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        agent_aborted = 1'b1;
        break;
      end
      if (reg_ack) break;
      if (++waited == REG_WAIT_LIMIT) begin
        fail($sformatf("no reg_ack %0d clk_reg cycles after a request to %h", REG_WAIT_LIMIT, agent_addr));
        finish_run();
      end
    end
    agent_ack_cycle = cycle;
    flush_window = 1'b0;

    if (agent_aborted) begin
      reg_req = 1'b0;
      reg_cut++;
    end else begin
      agent_rdata = reg_rdata;
      agent_err = reg_err;
      reg_acknowledged++;
      for (int held = 0; held < agent_hold && rst_reg_n; held++) begin
        @(posedge clk_reg);
        if (rst_reg_n && (!reg_ack || reg_err != agent_err || (!agent_write && reg_rdata != agent_rdata)))
          fail($sformatf("reg_ack, reg_err or reg_rdata changed before reg_req fell (register %h)", agent_addr));
      end
      #(reg_period_ns / 4.0);
      reg_req = 1'b0;
      waited = 0;
      while (rst_reg_n) begin
        @(posedge clk_reg);
        if (!rst_reg_n) break;
        if (!reg_ack) begin
          if (reg_err) fail("reg_err stayed 1 after reg_ack fell");
          break;
        end
        if (++waited == REG_WAIT_LIMIT) begin
          fail($sformatf("reg_ack still 1 %0d clk_reg cycles after reg_req fell", REG_WAIT_LIMIT));
          finish_run();
        end
      end
    end
    agent_start = 1'b0;
    agent_done = 1'b1;
  end

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, output bit aborted,
                            output longint request_cycle, output longint ack_cycle,
                            input int hold = 0);
    agent_write = write;
    agent_addr = addr;
    agent_wdata = wdata;
    agent_hold = hold;
    agent_done = 1'b0;
    agent_start = 1'b1;
    wait (agent_done);
    rdata = agent_rdata;
    err = agent_err;
    aborted = agent_aborted;
    request_cycle = agent_request_cycle;
    ack_cycle = agent_ack_cycle;
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] value, output bit err);
    bit     aborted;
    longint request_cycle, ack_cycle;
    reg_access(1'b0, addr, 32'h0, value, err, aborted, request_cycle, ack_cycle, pick(2));
  endtask

  task automatic reg_write_word(input bit [7:0] addr, input bit [31:0] value, output bit err);
    bit [31:0] unused;
    bit        aborted;
    longint    request_cycle, ack_cycle;
    reg_access(1'b1, addr, value, unused, err, aborted, request_cycle, ack_cycle, pick(2));
  endtask

  task automatic expect_read(input bit [7:0] addr, input bit [31:0] want, input bit want_err, input string what);
    bit [31:0] value;
    bit        err;
    reg_read(addr, value, err);
    if (err != want_err || value != want)
      fail($sformatf("%s: read of %h gave %h with reg_err %b, expected %h with reg_err %b",
                     what, addr, value, err, want, want_err));
  endtask

  task automatic expect_write(input bit [7:0] addr, input bit [31:0] value, input bit want_err, input string what);
    bit err;
    reg_write_word(addr, value, err);
    if (err != want_err)
      fail($sformatf("%s: write of %h to %h ended with reg_err %b", what, value, addr, err));
    if (!err && addr == REG_CONTROL) begin
      model.predict_en = value[0];
      model.dead_threshold = value[7:4];
    end
  endtask

  // A count read must fall between the bench's counts at the request and at the acknowledge.
  task automatic check_count(input bit [7:0] addr, input string name);
    bit [31:0] value;
    bit        err, aborted;
    longint    request_cycle, ack_cycle;
    longint    low, high;
    low = count_of(addr);
    reg_access(1'b0, addr, 32'h0, value, err, aborted, request_cycle, ack_cycle);
    high = count_of(addr);
    if (err || aborted)
      fail($sformatf("read of %s ended with reg_err", name));
    else if (longint'(value - 32'(low)) > high - low)
      fail($sformatf("%s reads %0d, the bench counted %0d to %0d over the access", name, value, low, high));
  endtask

  function automatic longint count_of(bit [7:0] addr);
    case (addr)
      REG_LINES_IN:   return lines_in;
      REG_DRAINS_LLC: return drains_llc;
      REG_DRAINS_MEM: return drains_mem;
      default:        return feedback_in;
    endcase
  endfunction

  task automatic check_counts();
    check_count(REG_LINES_IN, "LINES_IN");
    check_count(REG_DRAINS_LLC, "DRAINS_LLC");
    check_count(REG_DRAINS_MEM, "DRAINS_MEM");
    check_count(REG_FEEDBACK, "FEEDBACK");
  endtask

  // CORE-SIDE TASKS
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic send(int channel, bit [39:0] addr, bit [10:0] sig, int mark = 0,
                      int wait_mark = 0, int wait_delay = 0);
    item_t item;
    item.addr = addr;
    item.sig = sig;
    item.mark = mark;
    item.wait_mark = wait_mark;
    item.wait_delay = wait_delay;
    in_queue[channel].push_back(item);
  endtask

  task automatic wait_idle(int limit = 40000);
    int waited = 0;
    while (in_queue[0].size() != 0 || in_queue[1].size() != 0 || in_valid[0] || in_valid[1] ||
           fb_queue.size() != 0 || fb_valid) begin
      @(negedge clk_core);
      if (++waited == limit) begin
        fail($sformatf("inbound queues not empty after %0d cycles (%0d and %0d lines left)",
                       limit, in_queue[0].size(), in_queue[1].size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited = 0;
    while (!(in_ready[0] && in_ready[1] && fb_ready)) begin
      @(negedge clk_core);
      if (++waited == limit) begin
        fail("inbound and feedback readys never rose");
        finish_run();
      end
    end
  endtask

  // Feedback records for one counter, then the quiet time that makes predictions exact
  task automatic train(int slice, bit [10:0] sig, bit used, int count);
    for (int n = 0; n < count; n++)
      fb_queue.push_back({12'h0, used, sig, line_addr(slice, pick(32), 32'hFB00_0000 + pick(4096))});
  endtask

  task automatic train_settle();
    wait_idle();
    core_cycles(QUIET_CYCLES + 4);
  endtask

  // Sequential lines, dead and live in alternate blocks of eight when split
  task automatic stream(int channel, bit [39:0] base, int count, bit split);
    for (int n = 0; n < count; n++) begin
      bit [39:0] addr = base + 40'(n);
      send(channel, addr, (split && addr[3]) ? SIG_DEAD : SIG_LIVE);
    end
  endtask

  task automatic set_outbound(int llc_percent, int mem_percent);
    out_ready_percent[PORT_LLC] = llc_percent;
    out_ready_percent[PORT_MEM] = mem_percent;
  endtask

  // FLUSH
  // A flush covers every write accepted before its request. No inbound line may be
  // taken between the FLUSH write's acknowledge and a read that still shows busy.
  int flush_order_limit = 0;

  task automatic flush_begin(string when);
    bit [31:0] value;
    bit        err, aborted;
    longint    request_cycle, ack_cycle;
    flush_order_limit = model.next_order;
    reg_access(1'b1, REG_FLUSH, 32'h1, value, err, aborted, request_cycle, ack_cycle);
    if (err) fail($sformatf("%s: FLUSH write ended with reg_err", when));
    flush_ack_cycle = ack_cycle;
    first_accept_after_flush = -1;
    first_feedback_after_flush = -1;
  endtask

  task automatic flush_poll(input string when, output bit busy);
    bit [31:0] value;
    bit        err, aborted;
    longint    request_cycle, ack_cycle;
    reg_access(1'b0, REG_FLUSH, 32'h0, value, err, aborted, request_cycle, ack_cycle);
    if (err) fail($sformatf("%s: FLUSH read ended with reg_err", when));
    busy = value[0];
    if (busy && first_accept_after_flush >= 0 && first_accept_after_flush < request_cycle)
      fail($sformatf("%s: inbound line taken at cycle %0d while the flush was busy", when,
                     first_accept_after_flush));

    // The readys are 0 for the whole flush, so a line taken before a read that shows busy
    // was taken before the flush lowered them and must be drained by it.
    if (busy && agent_request_order > flush_order_limit) flush_order_limit = agent_request_order;
  endtask

  task automatic flush_wait(string when, int poll_limit = 400);
    bit busy = 1'b1;
    for (int poll = 0; busy; poll++) begin
      if (poll == poll_limit) begin
        fail($sformatf("%s: FLUSH.busy still 1 after %0d reads", when, poll_limit));
        finish_run();
      end
      flush_poll(when, busy);
    end
    model.check_drained(flush_order_limit, when);
    if (model.next_order == flush_order_limit) model.regain_exact();
    flush_ack_cycle = -1;
  endtask

  task automatic flush_and_check(string when);
    flush_begin(when);
    flush_wait(when);
  endtask

  // START AND END
  task automatic start_up();
    for (int k = 0; k < 2; k++) begin
      in_valid[k] = 1'b0;
      in_addr[k] = '0;
      in_data[k] = '0;
      in_sig[k] = '0;
      in_valid_next[k] = 1'b0;
      ready_rise_cycle[k] = -1;
      first_accept_cycle[k] = -1;
      out_ready_percent[k] = 100;
      out_block_until[k] = 0;
      out_ready_next[k] = 1'b1;
    end
    llc_ready = 1'b1;
    mem_ready = 1'b1;
    fb_valid = 1'b0;
    fb_data = '0;
    fb_valid_next = 1'b0;
    repeat (4) @(posedge clk_reg);
    #(reg_period_ns / 4.0);
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    wait_ready();
    wait_core_ready();
  endtask

  task automatic finish_traffic();
    set_outbound(100, 100);
    out_block[0] = 1'b0;
    out_block[1] = 1'b0;
    in_pause[0] = 1'b0;
    in_pause[1] = 1'b0;
    wait_idle();
    flush_and_check("final flush");
    check_counts();
    expect_read(REG_ID, ID_VALUE, 1'b0, "ID at the end");
  endtask

  task automatic finish_run();
    if (!lone_done) fail("the check of the slice alone did not finish");
    $display("%s: %0d lines accepted, %0d llc and %0d mem drains, %0d overwritten while resident, %0d feedback records",
             test_name, model.accepted, model.drains[PORT_LLC], model.drains[PORT_MEM],
             model.overwritten, fb_handshakes_total);
    $display("%s: %0d victims and %0d flush drains checked in exact order", test_name, model.victims,
             model.flush_drains);
    $display("%s: %0d register accesses, %0d acknowledged, %0d cut by a register reset",
             test_name, reg_requested, reg_acknowledged, reg_cut);
    $display("FIGURE cycles %0d", cycle);
    if (model.failures != 0) $display("BENCH FAIL %s: %0d failures", test_name, model.failures);
    else $display("BENCH PASS");
    $finish;
  endtask

  // THROUGHPUT WINDOW
  task automatic measure(input string figure, input longint start_after_lines, output int per_kcycle);
    longint lines_start, cycle_start, llc_start, mem_start;
    longint wait_start [2], out_start [2];
    int     waited = 0;
    while (lines_in < start_after_lines) begin
      @(negedge clk_core);
      if (++waited == 40000) begin
        fail($sformatf("only %0d lines accepted before the window", lines_in));
        finish_run();
      end
    end
    lines_start = lines_in;
    cycle_start = cycle;
    llc_start = drains_llc;
    mem_start = drains_mem;
    for (int k = 0; k < 2; k++) begin
      wait_start[k] = in_wait[k];
      out_start[k] = out_wait[k];
    end
    core_cycles(WINDOW_CYCLES);
    per_kcycle = int'((real'(lines_in - lines_start) * 1000.0) / real'(cycle - cycle_start) + 0.5);
    $display("FIGURE %s %0d", figure, per_kcycle);
    $display("%s window of %0d cycles from cycle %0d: %0d lines in, %0d llc and %0d mem drains",
             test_name, cycle - cycle_start, cycle_start, lines_in - lines_start,
             drains_llc - llc_start, drains_mem - mem_start);
    $display("%s window: in0 waited %0d cycles and in1 %0d for ready, llc offers waited %0d and mem %0d",
             test_name, in_wait[0] - wait_start[0], in_wait[1] - wait_start[1],
             out_wait[PORT_LLC] - out_start[PORT_LLC], out_wait[PORT_MEM] - out_start[PORT_MEM]);
  endtask

  // Trains SIG_DEAD and SIG_DEAD2 dead in every slice
  task automatic train_dead_everywhere();
    for (int s = 0; s < SLICES; s++) begin
      train(s, SIG_DEAD, 1'b0, 8);
      train(s, SIG_DEAD2, 1'b0, 9);
    end
    train_settle();
  endtask

  // TESTS
  task automatic test_workload();
    int figure;
    train_dead_everywhere();
    stream(0, 40'h10_0000_0000, 6500, 1'b1);
    stream(1, 40'h20_0040_0000, 6500, 1'b1);
    measure("lines_per_kcycle", 3072, figure);
    if (figure < 2000)
      fail($sformatf("two even streams take %0d lines per 1000 cycles, below two lines per cycle", figure));
    in_queue[0].delete();
    in_queue[1].delete();
  endtask

  task automatic test_llc_only();
    int figure;
    stream(0, 40'h31_0000_0000, 4500, 1'b0);
    stream(1, 40'h32_8000_0000, 4500, 1'b0);
    measure("llc_only_lines_per_kcycle", 3072, figure);
    if (figure < 1000)
      fail($sformatf("with every drain to the llc %0d lines per 1000 cycles are taken, below one line per cycle",
                     figure));
    if (drains_mem != 0) fail("a line drained to memory with every counter below the threshold");
    in_queue[0].delete();
    in_queue[1].delete();
  endtask

  task automatic test_one_slice();
    int     figure;
    longint accepted_before;
    longint drains_before;
    for (int n = 0; n < 3500; n++)
      send(0, line_addr(5, n % 32, 32'h0051_0000 + n / 32), SIG_LIVE);
    measure("one_slice_lines_per_kcycle", 600, figure);
    if (figure < 500)
      fail($sformatf("one slice takes %0d lines per 1000 cycles, below half a line per cycle", figure));
    in_queue[0].delete();
    wait_idle();

    // llc stalled for 2,000 cycles with both channels feeding the slice
    for (int n = 0; n < 1200; n++)
      send(n % 2, line_addr(5, (n * 7) % 32, 32'h0052_0000 + n), n % 3 == 0 ? SIG_LIVE2 : SIG_LIVE);
    core_cycles(20);
    out_block_until[PORT_LLC] = cycle + 2000;
    accepted_before = lines_in;
    drains_before = drains_llc;
    core_cycles(2000);
    $display("%s: %0d lines taken and %0d drained during the 2000-cycle llc stall", test_name,
             lines_in - accepted_before, drains_llc - drains_before);
    wait_idle();

    // every slice at half a line per cycle, with a victim for every line
    for (int s = 0; s < SLICES; s++) begin
      int rate;
      for (int n = 0; n < 800; n++)
        send(0, line_addr(s, n % 8, 32'h0053_0000 + 32'(s) * 32'h100 + n / 8), SIG_LIVE);
      slice_rate(lines_in + 200, rate);
      $display("%s: slice %0d takes %0d lines per 1000 cycles", test_name, s, rate);
      if (rate < 490)
        fail($sformatf("slice %0d takes %0d lines per 1000 cycles, below half a line per cycle", s, rate));
      in_queue[0].delete();
      wait_idle();
    end
  endtask

  task automatic slice_rate(input longint start_after_lines, output int per_kcycle);
    longint lines_start;
    int     waited = 0;
    while (lines_in < start_after_lines) begin
      @(negedge clk_core);
      if (++waited == 4000) begin
        fail($sformatf("only %0d lines accepted before the window", lines_in));
        finish_run();
      end
    end
    lines_start = lines_in;
    core_cycles(1000);
    per_kcycle = int'(lines_in - lines_start);
  endtask

  task automatic random_traffic(int count, int lines_per_set, int sets, bit partition, int pattern);
    for (int n = 0; n < count; n++) begin
      int        channel = pick(2);
      int        slice = pick(SLICES);
      bit [10:0] sig;
      if (partition) slice = channel ? 4 + pick(4) : pick(4);
      case (pattern)
        0: sig = SIG_LIVE;
        1: sig = chance(50) ? SIG_DEAD : SIG_LIVE;
        default: sig = chance(50) ? (chance(50) ? SIG_DEAD : SIG_DEAD2) : (chance(50) ? SIG_LIVE : SIG_LIVE2);
      endcase
      send(channel, line_addr(slice, pick(sets), 32'h00A0_0000 + pick(lines_per_set)), sig);
    end
  endtask

  task automatic test_random();
    int figure;
    train_dead_everywhere();
    in_gap[0] = 20;
    in_gap[1] = 20;
    set_outbound(70, 70);
    random_traffic(7000, 12, 4, 1'b0, 2);
    fork
      measure("random_lines_per_kcycle", 200, figure);
      begin
        core_cycles(1500);
        flush_and_check("flush in mid traffic");
        out_block_until[PORT_LLC] = cycle + 150;
        core_cycles(700);
        out_block_until[PORT_MEM] = cycle + 150;
      end
    join
  endtask

  task automatic test_replace();
    bit [39:0] lines [10];
    int        tokens_before;

    // fills into invalid ways age nothing
    for (int n = 0; n < 10; n++) lines[n] = line_addr(3, 7, 32'h0000_7000 + n);
    send(0, lines[0], SIG_LIVE);
    send(0, lines[0], SIG_LIVE2);
    for (int n = 1; n < 8; n++) send(0, lines[n], SIG_LIVE);
    wait_idle();
    if (model.expected[3][PORT_LLC].size() != 0) fail("reference model drains before the set is full");
    send(0, lines[8], SIG_LIVE);
    wait_idle();
    if (model.expected[3][PORT_LLC].size() != 1 || model.writes[model.expected[3][PORT_LLC][0]].addr != lines[1])
      fail("reference model does not choose way 1 after fills into invalid ways");
    send(0, lines[9], SIG_LIVE);
    send(0, lines[0], SIG_LIVE);
    send(0, lines[1], SIG_LIVE);
    wait_idle();

    // The same after a flush, which leaves stale values in the invalid ways
    for (int n = 0; n < 10; n++) lines[n] = line_addr(3, 6, 32'h0000_6000 + n);
    for (int round = 0; round < 2; round++)
      for (int n = 2; n < 10; n++) send(0, lines[n], SIG_LIVE);
    wait_idle();
    flush_and_check("flush before the second fill sequence");
    send(0, lines[0], SIG_LIVE);
    send(0, lines[0], SIG_LIVE2);
    for (int n = 1; n < 8; n++) send(0, lines[n], SIG_LIVE);
    send(0, lines[8], SIG_LIVE);
    wait_idle();
    if (model.expected[3][PORT_LLC].size() != 1 || model.writes[model.expected[3][PORT_LLC][0]].addr != lines[1])
      fail("reference model does not choose way 1 after fills into invalid ways");
    send(0, lines[9], SIG_LIVE);
    wait_idle();

    // dead inserts and a live rewrite of a dead line
    train(3, SIG_DEAD, 1'b0, 8);
    train_settle();
    for (int n = 0; n < 8; n++) send(0, line_addr(3, 8, 32'h0000_8000 + n), SIG_LIVE);
    send(0, line_addr(3, 8, 32'h0000_8010), SIG_DEAD);
    send(0, line_addr(3, 8, 32'h0000_8011), SIG_LIVE);
    send(0, line_addr(3, 8, 32'h0000_8012), SIG_DEAD);
    send(0, line_addr(3, 8, 32'h0000_8012), SIG_LIVE);
    send(0, line_addr(3, 8, 32'h0000_8013), SIG_DEAD);
    send(0, line_addr(3, 8, 32'h0000_8014), SIG_DEAD);
    wait_idle();
    flush_and_check("flush after the directed sequences");

    // random rewrites on one channel with every slice exact
    train_dead_everywhere();
    set_outbound(60, 60);
    for (int n = 0; n < 5000; n++) begin
      bit [10:0] sig = chance(35) ? (chance(50) ? SIG_DEAD : SIG_DEAD2) : (chance(50) ? SIG_LIVE : SIG_LIVE2);
      send(0, line_addr(pick(SLICES), pick(4), 32'h00B0_0000 + pick(11)), sig);
    end
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      if (!model.exact[s]) fail($sformatf("slice %0d lost its exact reference state", s));
  endtask

  task automatic probe(int slice, bit [10:0] sig, string what);
    bit [39:0] addr = line_addr(slice, pick(32), 32'h00C0_0000 + next_token);
    send(0, addr, sig);
    wait_idle();
    $display("%s: probe %s in slice %0d, counter %0d, expected at %s", test_name, what, slice,
             model.counter[slice][sig], model.predicted_dead(slice, sig) ? "mem" : "llc");
    flush_and_check(what);
  endtask

  task automatic test_feedback();
    bit [10:0] sig_a = 11'h155;
    bit [10:0] sig_b = 11'h2AA;
    bit [10:0] sig_c = 11'h3C3;
    int        flooded [3] = '{6, 0, 3};

    // back-to-back steps of one counter
    train(2, sig_a, 1'b0, 8);
    train_settle();
    probe(2, sig_a, "counter 8");
    train(2, sig_a, 1'b1, 1);
    train_settle();
    probe(2, sig_a, "counter 7");
    train(2, sig_a, 1'b0, 20);
    train(2, sig_a, 1'b1, 7);
    train_settle();
    probe(2, sig_a, "saturated at 15, then 8");
    train(2, sig_a, 1'b1, 1);
    train_settle();
    probe(2, sig_a, "back to 7");

    train(5, sig_b, 1'b1, 10);
    train(5, sig_b, 1'b0, 7);
    train_settle();
    probe(5, sig_b, "saturated at 0, then 7");
    train(5, sig_b, 1'b0, 1);
    train_settle();
    probe(5, sig_b, "then 8");

    // alternating steps, and one signature in two slices
    for (int n = 0; n < 16; n++) begin
      train(1, sig_c, n % 4 == 3, 1);
      if (n < 12) train(4, sig_c, 1'b0, 1);
    end
    train_settle();
    probe(1, sig_c, "alternating steps");
    probe(4, sig_c, "twelve steps up");
    probe(6, sig_c, "untrained slice");

    // threshold and enable
    train(7, sig_b, 1'b0, 2);
    train_settle();
    expect_write(REG_CONTROL, 32'h0000_0021, 1'b0, "threshold 2");
    probe(7, sig_b, "threshold 2");
    expect_write(REG_CONTROL, 32'h0000_0020, 1'b0, "prediction off");
    probe(7, sig_b, "prediction off");
    expect_write(REG_CONTROL, CONTROL_RESET, 1'b0, "reset value");
    probe(7, sig_b, "threshold 8");

    // A flood for one slice while writes hold its counter read port
    foreach (flooded[k]) begin
      for (int n = 0; n < 400; n++)
        send(0, line_addr(flooded[k], n % 32, 32'h00D0_0000 + 32'(k) * 32'h1000 + n), SIG_LIVE);
      train(flooded[k], sig_b, 1'b1, 40);
      for (int n = 0; n < 8; n++) begin
        train(flooded[k], sig_b, 1'b0, 1);
        train(n, sig_a, 1'b1, 1);
      end
      train_settle();
      probe(flooded[k], sig_b, "after a flood of 48 records");
    end
    check_count(REG_FEEDBACK, "FEEDBACK");
  endtask

  task automatic test_order();
    bit [39:0] line;
    int        same_cycle;

    // Channel 1 takes X behind a backlog for its slice, channel 0 takes a newer X'
    for (int delay = 0; delay < 4; delay++) begin
      line = line_addr(4, 20 + delay, 32'h00E0_0000);
      for (int n = 0; n < 12; n++) send(1, line_addr(4, n, 32'h00E1_0000 + delay * 16 + n), SIG_LIVE);
      send(1, line, SIG_LIVE, 100 + delay);
      send(0, line, SIG_LIVE2, 0, 100 + delay, delay);
      wait_idle();
    end

    // The same with channel 0 first and both heads waiting for the slice
    for (int delay = 0; delay < 3; delay++) begin
      line = line_addr(4, 24 + delay, 32'h00E2_0000);
      for (int n = 0; n < 10; n++) begin
        send(0, line_addr(4, n, 32'h00E3_0000 + delay * 16 + n), SIG_LIVE);
        send(1, line_addr(4, n + 10, 32'h00E3_0000 + delay * 16 + n), SIG_LIVE);
      end
      send(0, line, SIG_LIVE, 110 + delay);
      send(1, line, SIG_LIVE2, 0, 110 + delay, delay);
      wait_idle();
    end

    // Same-cycle handshakes count channel 0 first
    same_cycle = 0;
    for (int n = 0; n < 6; n++) begin
      line = line_addr(2, 26 + n, 32'h00E4_0000);
      in_pause[0] = 1'b1;
      in_pause[1] = 1'b1;
      send(0, line, SIG_LIVE, 120 + 2 * n);
      send(1, line, SIG_LIVE2, 121 + 2 * n);
      while (!(in_ready[0] && in_ready[1])) @(negedge clk_core);
      in_pause[0] = 1'b0;
      in_pause[1] = 1'b0;
      wait_idle();
      if (mark_cycle[120 + 2 * n] == mark_cycle[121 + 2 * n]) same_cycle++;
    end
    if (same_cycle < 3) fail($sformatf("only %0d of 6 same-cycle cases gave same-cycle handshakes", same_cycle));

    // A head blocked for another slice while the other channel takes a newer write
    for (int delay = 0; delay < 3; delay++) begin
      line = line_addr(4, 10 + delay, 32'h00E5_0000);
      for (int n = 0; n < 14; n++) send(1, line_addr(6, n, 32'h00E6_0000 + delay * 16 + n), SIG_LIVE);
      send(1, line, SIG_LIVE, 200 + delay);
      send(0, line, SIG_DEAD, 210 + delay, 200 + delay, delay);
      wait_idle();
      $display("%s: blocked-head case, X on in1 at cycle %0d and X' on in0 at cycle %0d", test_name,
               mark_cycle[200 + delay], mark_cycle[210 + delay]);
    end
    flush_and_check("flush after the channel cases");

    // Victim window: A is evicted to a stalled llc and a newer dead A' follows
    train(1, SIG_DEAD, 1'b0, 8);
    train_settle();
    for (int n = 0; n < 8; n++) send(0, line_addr(1, 9, 32'h00E7_0000 + n), SIG_LIVE);
    wait_idle();
    core_cycles(30);
    out_block_until[PORT_LLC] = cycle + 200;
    send(0, line_addr(1, 9, 32'h00E7_0100), SIG_LIVE);
    send(0, line_addr(1, 9, 32'h00E7_0000), SIG_DEAD);
    send(0, line_addr(1, 9, 32'h00E7_0101), SIG_LIVE);
    send(0, line_addr(1, 9, 32'h00E7_0102), SIG_LIVE);
    wait_idle();
    core_cycles(250);

    // The same window with the drain buffer full
    for (int set = 10; set < 18; set++)
      for (int n = 0; n < 8; n++) send(0, line_addr(1, set, 32'h00E8_0000 + n), SIG_LIVE);
    wait_idle();
    core_cycles(30);
    out_block_until[PORT_LLC] = cycle + 200;
    for (int set = 10; set < 18; set++) send(0, line_addr(1, set, 32'h00E8_0100), SIG_LIVE);
    send(0, line_addr(1, 10, 32'h00E8_0000), SIG_DEAD);
    send(0, line_addr(1, 10, 32'h00E8_0101), SIG_DEAD);
    send(0, line_addr(1, 10, 32'h00E8_0102), SIG_LIVE);
    core_cycles(250);
  endtask

  // Register reset while an access is in flight
  task automatic reg_reset_during(bit write, bit [7:0] addr, bit [31:0] wdata, int delay);
    bit [31:0] value;
    bit        err, aborted;
    longint    request_cycle, ack_cycle;
    fork
      reg_access(write, addr, wdata, value, err, aborted, request_cycle, ack_cycle, 2);
      begin
        wait (reg_req);
        repeat (delay) @(posedge clk_reg);
        #(reg_period_ns * 0.6);
        rst_reg_n = 1'b0;
        repeat (5) @(posedge clk_reg);
        #(reg_period_ns / 4.0);
        rst_reg_n = 1'b1;
      end
    join
    if (reg_ack || reg_err) fail("reg_ack or reg_err still 1 when the register reset ended");
  endtask

  // Core reset pulse that starts a given time after a request rises
  task automatic core_reset_during(bit write, bit [7:0] addr, bit [31:0] wdata, real offset_ns, int length);
    bit [31:0] value;
    bit        err, aborted;
    longint    request_cycle, ack_cycle;
    bit        acked_before = 1'b0;
    fork
      reg_access(write, addr, wdata, value, err, aborted, request_cycle, ack_cycle);
      begin
        wait (reg_req);
        #(offset_ns);
        acked_before = reg_ack;
        rst_core_n = 1'b0;
        repeat (length) @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
      end
    join
    if (!acked_before && !err)
      fail($sformatf("access to %h during a %0d-cycle core reset ended without reg_err", addr, length));
    if (!write && err && value != 0) fail("a refused read returned nonzero data");
  endtask

  task automatic wait_core_ready();
    bit [31:0] value;
    bit        err;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_PORT_STATUS, value, err);
      if (err) fail("PORT_STATUS read ended with reg_err");
      if (value[0]) return;
    end
    fail("PORT_STATUS.core_ready never rose");
    finish_run();
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit        err;

    // core reset alone in mid-traffic
    expect_write(REG_CONTROL, 32'h0000_0031, 1'b0, "CONTROL before the core reset");
    random_traffic(1500, 16, 8, 1'b0, 0);
    core_cycles(500);
    fork
      begin
        rst_core_n = 1'b0;
        core_cycles(8);
        rst_core_n = 1'b1;
      end
      begin
        core_cycles(1);
        expect_read(REG_CONTROL, 32'h0, 1'b1, "CONTROL during the core reset");
        expect_read(REG_ID, ID_VALUE, 1'b0, "ID during the core reset");
        expect_write(REG_CONTROL, 32'h0000_0050, 1'b1, "CONTROL write during the init sweep");
      end
    join
    wait_core_ready();
    expect_read(REG_CONTROL, CONTROL_RESET, 1'b0, "CONTROL right after core_ready");
    for (int k = 0; k < 2; k++)
      if (first_accept_cycle[k] != ready_rise_cycle[k])
        fail($sformatf("in%0d held a line from the reset on and took it %0d cycles after ready rose", k,
                       first_accept_cycle[k] - ready_rise_cycle[k]));
    wait_idle();
    flush_and_check("flush after the core reset");

    // register reset alone in mid-access, at odd and even access counts, with traffic on
    for (int n = 0; n < 600; n++) send(0, line_addr(pick(SLICES), pick(4), 32'h00F0_0000 + pick(10)), SIG_LIVE);
    expect_read(REG_ID, ID_VALUE, 1'b0, "access 1");
    for (int round = 0; round < 4; round++) begin
      bit [31:0] wanted = 32'h0000_0041 + 32'(round) * 32'h10;
      if (round == 1 || round == 3) expect_read(REG_ID, ID_VALUE, 1'b0, "odd count");
      reg_reset_during(1'b1, REG_CONTROL, wanted, round / 2);
      reg_read(REG_CONTROL, value, err);
      if (err || (value != CONTROL_RESET && value != wanted))
        fail($sformatf("CONTROL reads %h with reg_err %b in the first cycle after a register reset cut its write of %h",
                       value, err, wanted));
      expect_read(REG_ID, ID_VALUE, 1'b0, "ID after the register reset");
      expect_write(REG_CONTROL, CONTROL_RESET, 1'b0, "CONTROL after the register reset");
      check_count(REG_LINES_IN, "LINES_IN after the register reset");
      expect_read(REG_CONTROL, CONTROL_RESET, 1'b0, "no replay");
    end
    wait_idle();

    // a register reset that cuts a FLUSH write, with lines resident
    for (int n = 0; n < 300; n++) send(0, line_addr(pick(SLICES), pick(6), 32'h00F1_0000 + pick(10)), SIG_LIVE);
    wait_idle();
    reg_reset_during(1'b1, REG_FLUSH, 32'h1, 0);
    expect_read(REG_ID, ID_VALUE, 1'b0, "first cycle after the register reset");
    flush_and_check("flush after a cut FLUSH write");
    for (int n = 0; n < 400; n++) send(0, line_addr(pick(SLICES), pick(6), 32'h00F2_0000 + pick(10)), SIG_LIVE);
    for (int n = 0; n < 6; n++) expect_read(REG_ID, ID_VALUE, 1'b0, "no replayed flush");
    wait_idle();
    flush_and_check("flush after the register resets");

    // core resets shorter than two clk_reg cycles during core accesses
    for (int variant = 0; variant < 3; variant++) begin
      expect_write(REG_CONTROL, 32'h0000_0061, 1'b0, "CONTROL before a short core reset");
      core_reset_during(variant != 1, REG_CONTROL, 32'h0000_0071, 0.5 + 2.0 * variant, 4);
      wait_core_ready();
      expect_read(REG_CONTROL, CONTROL_RESET, 1'b0, "CONTROL after a short core reset");
    end

    // traffic after the short resets
    for (int n = 0; n < 200; n++) send(n % 2, line_addr(pick(SLICES), pick(4), 32'h00F3_0000 + pick(12)), SIG_LIVE);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit        err;
    bit        busy;
    int        accepted_before;
    bit [7:0]  unmapped [8] = '{8'h08, 8'h0C, 8'h18, 8'h1C, 8'h30, 8'h3C, 8'h80, 8'hFC};
    bit [7:0]  read_only [6] = '{REG_ID, REG_PORT_STATUS, REG_LINES_IN, REG_DRAINS_LLC, REG_DRAINS_MEM, REG_FEEDBACK};

    expect_read(REG_ID, ID_VALUE, 1'b0, "ID");
    reg_read(REG_PORT_STATUS, value, err);
    if (err || !value[0]) fail($sformatf("PORT_STATUS reads %h with reg_err %b", value, err));
    expect_read(REG_CONTROL, CONTROL_RESET, 1'b0, "CONTROL reset value");
    expect_write(REG_CONTROL, 32'hFFFF_FF5E, 1'b0, "CONTROL write");
    expect_read(REG_CONTROL, 32'h0000_0050, 1'b0, "CONTROL fields");
    expect_write(REG_CONTROL, 32'h0000_00A1, 1'b0, "CONTROL write");
    expect_read(REG_CONTROL, 32'h0000_00A1, 1'b0, "CONTROL fields");
    expect_write(REG_CONTROL, CONTROL_RESET, 1'b0, "CONTROL restore");
    expect_read(REG_FLUSH, 32'h0, 1'b0, "FLUSH idle");
    foreach (unmapped[n]) begin
      expect_read(unmapped[n], 32'h0, 1'b1, "unmapped read");
      expect_write(unmapped[n], 32'hFFFF_FFFF, 1'b1, "unmapped write");
    end

    // counters against the bench with traffic and feedback running
    train_dead_everywhere();
    random_traffic(3000, 12, 6, 1'b0, 1);
    for (int n = 0; n < 60; n++) train(pick(SLICES), 11'h400 + pick(8), pick(2), 1);
    set_outbound(80, 80);
    core_cycles(200);
    foreach (read_only[n]) expect_write(read_only[n], 32'h0000_0000, 1'b1, "read-only write");
    check_counts();
    expect_read(REG_ID, ID_VALUE, 1'b0, "ID after a refused write");
    check_counts();
    wait_idle();
    set_outbound(100, 100);
    flush_and_check("flush of random traffic");
    check_counts();

    // A write held behind a full drain buffer and a stalled llc when the flush starts
    out_block[PORT_LLC] = 1'b1;
    for (int n = 0; n < 320; n++) send(0, line_addr(2, n % 32, 32'h0012_0000 + n), SIG_LIVE);
    accepted_before = -1;
    while (accepted_before != lines_in) begin
      accepted_before = lines_in;
      core_cycles(100);
    end
    in_pause[0] = 1'b1;
    $display("%s: %0d lines in and %0d queued when the flush starts", test_name, lines_in, in_queue[0].size());
    flush_begin("flush behind a stalled llc");
    for (int n = 0; n < 6; n++) begin
      flush_poll("flush behind a stalled llc", busy);
      if (!busy) fail("FLUSH.busy fell with the llc stalled and lines to drain");
    end
    expect_write(REG_FLUSH, 32'h1, 1'b0, "FLUSH write while busy");
    for (int n = 0; n < 16; n++) train(pick(SLICES), 11'h500 + n, 1'b0, 1);
    core_cycles(100);
    flush_poll("flush behind a stalled llc", busy);
    if (!busy) fail("FLUSH.busy fell with the llc stalled and lines to drain");
    if (first_feedback_after_flush < 0) fail("no feedback record taken during the flush");
    out_block[PORT_LLC] = 1'b0;
    flush_wait("flush behind a stalled llc");
    in_queue[0].delete();
    in_pause[0] = 1'b0;
    check_counts();
  endtask

  // Channel 0 writes live lines to slices 0 to 3 and channel 1 dead lines to slices
  // 4 to 7, so every victim of the first group goes to the llc and of the second to memory.
  task automatic stalls_traffic(int count);
    for (int n = 0; n < count; n++) begin
      int channel = n % 2;
      int slice = 4 * channel + pick(4);
      send(channel, line_addr(slice, pick(8), 32'h00A8_0000 + pick(40)),
           channel ? (chance(50) ? SIG_DEAD : SIG_DEAD2) : (chance(50) ? SIG_LIVE : SIG_LIVE2));
    end
  endtask

  task automatic stalled_window(int stalled, int flowing);
    longint accepted_before, drains_before, lines_before;
    longint accepted_start [2];
    string  stalled_name = stalled == PORT_LLC ? "llc" : "mem";
    string  flowing_name = flowing == PORT_LLC ? "llc" : "mem";
    out_block[stalled] = 1'b1;
    core_cycles(100);
    accepted_before = channel_lines[flowing];
    drains_before = flowing == PORT_LLC ? drains_llc : drains_mem;
    core_cycles(1000);
    $display("%s: %0d lines on in%0d and %0d %s drains in 1000 cycles with the %s port stalled", test_name,
             channel_lines[flowing] - accepted_before, flowing,
             (flowing == PORT_LLC ? drains_llc : drains_mem) - drains_before, flowing_name, stalled_name);
    if (channel_lines[flowing] - accepted_before < 400)
      fail($sformatf("in%0d, whose slices drain only to %s, slowed while the %s port stalled",
                     flowing, flowing_name, stalled_name));
    if ((flowing == PORT_LLC ? drains_llc : drains_mem) - drains_before < 250)
      fail($sformatf("%s drains slowed while only the %s port stalled", flowing_name, stalled_name));
    out_block[stalled] = 1'b0;
  endtask

  task automatic test_stalls();
    train_dead_everywhere();
    in_gap[0] = 10;
    in_gap[1] = 10;
    stalls_traffic(9000);
    core_cycles(800);
    stalled_window(PORT_LLC, PORT_MEM);
    core_cycles(200);
    stalled_window(PORT_MEM, PORT_LLC);
    out_block[PORT_LLC] = 1'b1;
    out_block[PORT_MEM] = 1'b1;
    core_cycles(500);
    out_block[PORT_LLC] = 1'b0;
    out_block[PORT_MEM] = 1'b0;
    set_outbound(40, 40);
    core_cycles(1500);
    set_outbound(100, 100);
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      if (!model.exact[s]) fail($sformatf("slice %0d lost its exact reference state", s));
  endtask

  // FLUSH CASES
  // One set of the slice is filled and then overflowed with live lines while the llc is
  // stalled, so that every victim slot of the slice holds an llc drain and the slice stops.
  task automatic stop_slice(int channel, int slice, int set, bit [31:0] tag_base);
    longint accepted_before = -1;
    out_block[PORT_LLC] = 1'b1;
    for (int n = 0; n < 20; n++) send(channel, line_addr(slice, set, tag_base + n), SIG_LIVE);
    wait_idle();
    while (accepted_before != lines_in) begin
      accepted_before = lines_in;
      core_cycles(40);
    end
  endtask

  // A line offered a given time after the FLUSH request, to find the last cycle in which
  // the inbound ready is still 1. It goes to the stopped slice, so it cannot reach the cache
  // before the flush settles.
  task automatic flush_race(int channel, int slice, int set, int delay, bit [31:0] tag_base,
                            inout int hits, output bit late);
    bit busy;
    int mark = 300 + delay;
    stop_slice(channel, slice, set, tag_base);
    in_pause[channel] = 1'b1;
    send(channel, line_addr(slice, (set + 1) % SETS, tag_base + 32), SIG_LIVE, mark);
    mark_cycle.delete(mark);
    fork
      flush_begin("flush against a stopped slice");
      begin
        wait (reg_req);
        core_cycles(delay);
        in_pause[channel] = 1'b0;
      end
    join
    flush_poll("flush against a stopped slice", busy);
    if (!busy) fail("FLUSH.busy fell with the llc stalled and lines to drain");
    late = !mark_cycle.exists(mark);
    if (!late && mark_cycle[mark] == last_ready_cycle[channel]) hits++;
    out_block[PORT_LLC] = 1'b0;
    flush_wait("flush against a stopped slice");
    wait_idle();
    if (model.next_order != flush_order_limit) flush_and_check("flush of the late line");
  endtask

  task automatic test_flush();
    int hits [2] = '{0, 0};
    bit late;

    // A line with tag 0 in every way of an empty set, with the ways below it valid
    for (int s = 0; s < SLICES; s++)
      for (int way = 0; way < WAYS; way++) begin
        for (int n = 0; n < way; n++) send(0, line_addr(s, 4 * way + s % 4, 32'h0000_0A00 + n), SIG_LIVE);
        send(0, line_addr(s, 4 * way + s % 4, 32'h0), SIG_LIVE2);
        send(0, line_addr(s, 4 * way + s % 4, 32'h0000_0B00), SIG_LIVE);
      end
    wait_idle();
    flush_and_check("flush of lines with tag 0");

    // A line offered ever later after the FLUSH request, until the flush holds it off
    for (int channel = 0; channel < 2; channel++) begin
      late = 1'b0;
      for (int delay = 0; delay < 40 && !late; delay++)
        flush_race(channel, (delay + 3 * channel) % SLICES, delay % 30, delay,
                   32'h00D8_0000 + 32'(delay) * 64 + 32'(channel) * 32'h1000, hits[channel], late);
    end
    $display("%s: %0d and %0d lines taken in the last ready cycle before a flush on in0 and in1", test_name,
             hits[0], hits[1]);
    for (int channel = 0; channel < 2; channel++)
      if (hits[channel] == 0)
        fail($sformatf("no line on in%0d was taken in the last ready cycle before a flush", channel));
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    model = new(test_name);
    start_up();

    case (test_name)
      "workload":  test_workload();
      "llc_only":  test_llc_only();
      "one_slice": test_one_slice();
      "random":    test_random();
      "replace":   test_replace();
      "feedback":  test_feedback();
      "order":     test_order();
      "resets":    test_resets();
      "registers": test_registers();
      "stalls":    test_stalls();
      "flush":     test_flush();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    finish_traffic();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", WATCHDOG_US));
    finish_run();
  end

endmodule
