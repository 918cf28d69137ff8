// Slice smoke test against a reference model of the cache, with the station's side of every port.
`timescale 1ns/1ps

module iwc_slice_tb;

  localparam real PERIOD = 1.176;

  // DUT PORTS

  reg          clk_core = 1'b0;
  reg          rst_core_n = 1'b0;
  reg          ib_valid = 1'b0;
  reg          ib_beat = 1'b0;
  reg  [255:0] ib_data = '0;
  reg  [36:0]  ib_addr = '0;
  reg  [10:0]  ib_sig = '0;
  wire         ib_credit;
  wire [1:0]   ob_req;
  reg  [1:0]   ob_gnt = 2'b00;
  wire         ob_valid;
  wire         ob_beat;
  wire         ob_port;
  wire [255:0] ob_data;
  wire [36:0]  ob_addr;
  wire [10:0]  ob_sig;
  reg  [1:0]   ob_accept = 2'b00;
  reg          fb_valid = 1'b0;
  reg  [10:0]  fb_sig = '0;
  reg          fb_used = 1'b0;
  wire         fb_credit;
  reg          cfg_flush = 1'b0;
  wire         st_init_busy;
  wire         st_flush_done;
  wire [1:0]   scan_out;

  localparam bit PREDICT = 1'b1;
  localparam bit [3:0] THRESHOLD = 4'd8;

  iwc_slice dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .ib_valid        (ib_valid),
    .ib_beat         (ib_beat),
    .ib_data         (ib_data),
    .ib_addr         (ib_addr),
    .ib_sig          (ib_sig),
    .ib_credit       (ib_credit),
    .ob_req          (ob_req),
    .ob_gnt          (ob_gnt),
    .ob_valid        (ob_valid),
    .ob_beat         (ob_beat),
    .ob_port         (ob_port),
    .ob_data         (ob_data),
    .ob_addr         (ob_addr),
    .ob_sig          (ob_sig),
    .ob_accept       (ob_accept),
    .fb_valid        (fb_valid),
    .fb_sig          (fb_sig),
    .fb_used         (fb_used),
    .fb_credit       (fb_credit),
    .cfg_predict_en  (PREDICT),
    .cfg_dead_thresh (THRESHOLD),
    .cfg_flush       (cfg_flush),
    .st_init_busy    (st_init_busy),
    .st_flush_done   (st_flush_done)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // REFERENCE MODEL

  typedef struct packed {
    logic [36:0]  addr;
    logic [511:0] data;
    logic [10:0]  sig;
    int           version;                // number of the write that gave the data
  } drain_t;

  typedef struct {
    int          due;
    logic [36:0] addr;
    int          version;
  } accept_t;

  logic [31:0]  model_tag [32][8];
  logic         model_valid [32][8];
  logic [1:0]   model_rrpv [32][8];
  logic [10:0]  model_sig [32][8];
  logic         model_bypass [32][8];
  logic [511:0] model_data [32][8];
  int           model_version [32][8];
  int           writes = 0;
  int           accepted_version [logic [36:0]];
  int           model_counter [2048];
  drain_t       expected [2][$];
  int           errors = 0;
  int           drains_seen [2] = '{0, 0};
  int           hits = 0;
  int           victims = 0;

  function automatic void model_reset();
    for (int s = 0; s < 32; s++)
      for (int w = 0; w < 8; w++)
        model_valid[s][w] = 1'b0;
    for (int c = 0; c < 2048; c++)
      model_counter[c] = 0;
  endfunction

  function automatic void model_feedback(logic [10:0] sig, logic used);
    if (used)
      model_counter[sig] = (model_counter[sig] == 0) ? 0 : model_counter[sig] - 1;
    else
      model_counter[sig] = (model_counter[sig] == 15) ? 15 : model_counter[sig] + 1;
  endfunction

  function automatic void model_drain(int s, int w);
    drain_t line;
    line.addr = {model_tag[s][w], 5'(s)};
    line.data = model_data[s][w];
    line.sig = model_sig[s][w];
    line.version = model_version[s][w];
    expected[model_bypass[s][w]].push_back(line);
  endfunction

  function automatic void model_write(logic [36:0] addr, logic [511:0] data, logic [10:0] sig);
    int s = addr[4:0];
    int way = -1;
    logic dead = PREDICT && (model_counter[sig] >= THRESHOLD);
    int largest = 0;
    for (int w = 0; w < 8; w++)
      if (model_valid[s][w] && model_tag[s][w] == addr[36:5])
        way = w;
    if (way >= 0) begin
      hits++;
      model_rrpv[s][way] = 2'd0;
    end else begin
      for (int w = 7; w >= 0; w--)
        if (!model_valid[s][w])
          way = w;
      if (way < 0) begin
        for (int w = 0; w < 8; w++)
          if (model_rrpv[s][w] > largest)
            largest = model_rrpv[s][w];
        for (int w = 0; w < 8; w++)
          model_rrpv[s][w] = model_rrpv[s][w] + 2'(3 - largest);
        for (int w = 7; w >= 0; w--)
          if (model_rrpv[s][w] == 2'd3)
            way = w;
        victims++;
        model_drain(s, way);
      end
      model_rrpv[s][way] = dead ? 2'd3 : 2'd2;
      model_valid[s][way] = 1'b1;
      model_tag[s][way] = addr[36:5];
    end
    model_sig[s][way] = sig;
    model_bypass[s][way] = dead;
    model_data[s][way] = data;
    model_version[s][way] = ++writes;
  endfunction

  function automatic void model_flush();
    for (int s = 0; s < 32; s++)
      for (int w = 0; w < 8; w++)
        if (model_valid[s][w]) begin
          model_drain(s, w);
          model_valid[s][w] = 1'b0;
        end
  endfunction

  // INBOUND SIDE

  int ib_credits = 4;
  int fb_credits = 4;

  always @(posedge clk_core) begin
    if (ib_credit)
      ib_credits++;
    if (fb_credit)
      fb_credits++;
  end

  task automatic send_line(logic [36:0] addr, logic [10:0] sig);
    logic [511:0] data;
    for (int k = 0; k < 16; k++)
      data[k*32 +: 32] = $urandom;
    while (ib_credits == 0)
      @(negedge clk_core);
    ib_credits--;
    model_write(addr, data, sig);
    ib_valid <= 1'b1;
    ib_beat <= 1'b0;
    ib_addr <= addr;
    ib_sig <= sig;
    ib_data <= data[255:0];
    @(negedge clk_core);
    ib_beat <= 1'b1;
    ib_data <= data[511:256];
    @(negedge clk_core);
    ib_valid <= 1'b0;
  endtask

  task automatic send_record(logic [10:0] sig, logic used);
    while (fb_credits == 0)
      @(negedge clk_core);
    fb_credits--;
    model_feedback(sig, used);
    fb_valid <= 1'b1;
    fb_sig <= sig;
    fb_used <= used;
    @(negedge clk_core);
    fb_valid <= 1'b0;
  endtask

  // OUTBOUND SIDE

  // Requests are counted as the station sees them, one register after the pin, and grants keep to one port a
  // cycle and one grant in two cycles.
  int  requested [2] = '{0, 0};
  int  stall_percent [2] = '{0, 0};
  int  last_grant = -10;
  int  cycle = 0;
  accept_t accept_due [2][$];

  always @(posedge clk_core) begin
    cycle++;
    for (int p = 0; p < 2; p++)
      if (ob_req[p])
        requested[p]++;
  end

  always @(negedge clk_core) begin
    logic [1:0] grant;
    int first;
    grant = 2'b00;
    first = $urandom_range(1);
    if (rst_core_n && cycle - last_grant >= 2) begin
      for (int n = 0; n < 2; n++)
        if (grant == 2'b00 && requested[(first + n) % 2] > 0 && $urandom_range(99) >= stall_percent[(first + n) % 2])
          grant[(first + n) % 2] = 1'b1;
      for (int p = 0; p < 2; p++)
        if (grant[p]) begin
          requested[p]--;
          last_grant = cycle;
        end
    end
    ob_gnt <= grant;
  end

  drain_t received;
  int     receive_port;

  always @(posedge clk_core) begin
    if (rst_core_n && ob_valid) begin
      if (!ob_beat) begin
        receive_port = ob_port;
        received.addr = ob_addr;
        received.sig = ob_sig;
        received.data[255:0] = ob_data;
      end else begin
        drain_t want;
        accept_t due;
        if (ob_port != receive_port || ob_addr != received.addr || ob_sig != received.sig) begin
          $display("ERROR: beat 1 differs from beat 0 in port, address or signature");
          errors++;
        end
        received.data[511:256] = ob_data;
        drains_seen[receive_port]++;
        if (expected[receive_port].size() == 0) begin
          $display("ERROR: port %0d drained %h with no drain expected", receive_port, received.addr);
          errors++;
        end else begin
          want = expected[receive_port].pop_front();
          received.version = want.version;
          if (want.addr != received.addr || want.data != received.data || want.sig != received.sig) begin
            $display("ERROR: port %0d drain %0d: got %h sig %h, expected %h sig %h%s", receive_port,
                     drains_seen[receive_port], received.addr, received.sig, want.addr, want.sig,
                     (want.data != received.data) ? " (data differs)" : "");
            errors++;
          end
        end
        due.due = cycle + $urandom_range(1, 2 + stall_percent[receive_port] / 4);
        due.addr = received.addr;
        due.version = received.version;
        accept_due[receive_port].push_back(due);
      end
    end
  end

  always @(negedge clk_core) begin
    logic [1:0] accept;
    accept_t    done;
    accept = 2'b00;
    for (int p = 0; p < 2; p++)
      if (accept_due[p].size() > 0 && accept_due[p][0].due <= cycle && $urandom_range(99) >= stall_percent[p]) begin
        done = accept_due[p].pop_front();
        if (accepted_version.exists(done.addr) && accepted_version[done.addr] > done.version) begin
          $display("ERROR: line %h accepted with older data after newer data", done.addr);
          errors++;
        end
        accepted_version[done.addr] = done.version;
        accept[p] = 1'b1;
      end
    ob_accept <= accept;
  end

  // STIMULUS

  logic [31:0] tag_pool [24];
  int          flush_done_count = 0;
  logic        latency_checked;

  always @(posedge clk_core)
    if (st_flush_done)
      flush_done_count++;

  function automatic logic [36:0] pick_addr();
    int sets [4] = '{0, 1, 17, 31};
    return {tag_pool[$urandom_range(23)], 5'(sets[$urandom_range(3)])};
  endfunction

  task automatic wait_settled();
    while (ib_credits != 4 || fb_credits != 4)
      @(negedge clk_core);
    repeat (64) @(negedge clk_core);
  endtask

  task automatic flush_and_check();
    wait_settled();
    while (expected[0].size() != 0 || expected[1].size() != 0 || accept_due[0].size() != 0 || accept_due[1].size() != 0)
      @(negedge clk_core);
    model_flush();
    cfg_flush <= 1'b1;
    @(negedge clk_core);
    cfg_flush <= 1'b0;
    while (!st_flush_done)
      @(negedge clk_core);
    @(negedge clk_core);
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      $display("ERROR: flush done with %0d and %0d drains missing", expected[0].size(), expected[1].size());
      errors++;
    end
    if (accept_due[0].size() != 0 || accept_due[1].size() != 0) begin
      $display("ERROR: flush done before every drain was accepted");
      errors++;
    end
  endtask

  // No control output is unknown once reset has acted, and no beat is unknown while it is valid.
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if ($isunknown({ib_credit, ob_req, ob_valid, fb_credit, st_init_busy, st_flush_done, scan_out})) begin
        $display("ERROR: unknown control output");
        errors++;
      end
      if (ob_valid && $isunknown({ob_beat, ob_port, ob_data, ob_addr, ob_sig})) begin
        $display("ERROR: unknown outbound beat");
        errors++;
      end
    end
  end

  initial begin
    int init_cycles;
    init_cycles = 0;
    model_reset();
    for (int t = 0; t < 24; t++)
      tag_pool[t] = $urandom;
    if (tag_pool[0] == tag_pool[1])
      tag_pool[1] = ~tag_pool[0];
    repeat (5) @(negedge clk_core);
    rst_core_n <= 1'b1;
    while (st_init_busy) begin
      @(negedge clk_core);
      init_cycles++;
    end
    $display("init sweep: %0d cycles", init_cycles);

    // Train signatures 0-7 live and 8-15 dead.
    for (int round = 0; round < 12; round++)
      for (int s = 0; s < 16; s++)
        send_record(11'(s), s < 8);

    // Back-to-back updates of one counter, which only forwarding counts in full.
    for (int n = 0; n < 9; n++)
      send_record(11'd20, 1'b0);
    for (int n = 0; n < 4; n++)
      send_record(11'd21, 1'b0);
    wait_settled();

    // Random writes on a small footprint, with the memory port stalled for a while.
    for (int n = 0; n < 3000; n++) begin
      if (n == 1000)
        stall_percent = '{0, 90};
      if (n == 1600)
        stall_percent = '{95, 0};
      if (n == 2200)
        stall_percent = '{0, 0};
      if ($urandom_range(3) == 0)
        send_record(11'(100 + $urandom_range(3)), $urandom_range(1));
      send_line(pick_addr(), ($urandom_range(7) == 0) ? 11'(20 + $urandom_range(1)) : 11'($urandom_range(15)));
      repeat ($urandom_range(2)) @(negedge clk_core);
    end

    // Rewrites of evicted lines while their older copies wait behind a stalled LLC port.
    stall_percent = '{100, 0};
    fork
      begin
        repeat (600) @(negedge clk_core);
        stall_percent = '{0, 0};
      end
    join_none
    for (int n = 0; n < 120; n++)
      send_line({tag_pool[n % 10], 5'd5}, 11'((n * 5) % 16));

    // Signatures trained during the writes must now predict as the model says.
    wait_settled();
    for (int n = 0; n < 200; n++)
      send_line(pick_addr(), 11'(100 + $urandom_range(3)));

    // Decision latency of a line that meets no other traffic, from the edge that takes its beat 0.
    // The probe runs beside the driver, so that only one process drives the inbound port.
    wait_settled();
    latency_checked = 1'b0;
    fork
      begin
        int start;
        @(posedge clk_core iff (ib_valid && !ib_beat));
        start = cycle;
        @(posedge clk_core iff dut.u_tagpipe.decision_valid);
        $display("decision latency: %0d cycles after the slice input register", cycle - start - 1);
        if (cycle - start - 1 != 2) begin
          $display("ERROR: decision latency of %0d cycles", cycle - start - 1);
          errors++;
        end
        latency_checked = 1'b1;
      end
    join_none
    send_line(pick_addr(), 11'd3);
    wait (latency_checked);
    @(negedge clk_core);

    // Sustained rate into one slice with every miss evicting a line.
    begin
      int start;
      int lines_per_kcycle;
      start = cycle;
      for (int n = 0; n < 2000; n++)
        send_line({32'(n / 32) + 32'h4000_0000, 5'(n % 32)}, 11'($urandom_range(15)));
      lines_per_kcycle = (2000 * 1000) / (cycle - start);
      $display("sustained rate: %0d lines per 1,000 cycles", lines_per_kcycle);
      if (lines_per_kcycle < 495) begin
        $display("ERROR: sustained rate below half a line per cycle");
        errors++;
      end
    end

    flush_and_check();
    if (flush_done_count != 1) begin
      $display("ERROR: %0d flush done pulses", flush_done_count);
      errors++;
    end

    // The cache is empty after the flush, so new lines fill without drains.
    for (int n = 0; n < 100; n++)
      send_line(pick_addr(), 11'($urandom_range(15)));
    flush_and_check();

    $display("drains: %0d LLC, %0d memory, %0d hits, %0d victims", drains_seen[0], drains_seen[1], hits, victims);
    if (errors == 0 && flush_done_count == 2)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("BENCH FAIL: watchdog, credits %0d %0d, expected %0d %0d, requested %0d %0d, writes %0d", ib_credits, fb_credits,
             expected[0].size(), expected[1].size(), requested[0], requested[1], writes);
    $finish;
  end

endmodule
