package iwc_model_pkg;

  localparam int SLICES = 8;
  localparam int SETS = 32;
  localparam int WAYS = 8;
  localparam int SIGNATURES = 2048;
  localparam int QUIET_CYCLES = 64;  // training to exact prediction
  localparam int PORT_LLC = 0;
  localparam int PORT_MEM = 1;

  typedef struct {
    bit [39:0] addr;
    bit [10:0] sig;
    int        channel;
    longint    cycle;    // handshake cycle, -1 while only presented
    int        order;    // rank among all handshakes
    bit        dead;     // prediction when accepted
    bit        certain;  // no counter update within the quiet window
  } write_t;

  typedef struct {
    bit        valid;
    bit [31:0] tag;
    bit [1:0]  rrpv;
    bit [10:0] sig;
    bit        bypass;
    int        token;
  } way_t;

  function automatic bit [2:0] slice_of(bit [39:0] addr);
    /*verilator no_inline_task*/
    bit [2:0] fold = 3'd0;
    for (int bit_index = 0; bit_index <= 36; bit_index += 3)
      fold ^= addr[bit_index +: 3];
    fold ^= {2'b00, addr[39]};
    return fold;
  endfunction

  // Address of a line from its slice, set and tag
  function automatic bit [39:0] line_addr(int slice, int set, bit [31:0] tag);
    /*verilator no_inline_task*/
    bit [39:0] addr = {tag, set[4:0], 3'b000};
    addr[2:0] = slice[2:0] ^ slice_of(addr);
    return addr;
  endfunction

  // Every presented line carries its token in word 0 and its address in word 1, so
  // a drained line names the write it came from; the other words are a hash of both.
  function automatic bit [511:0] line_data(int token, bit [39:0] addr);
    /*verilator no_inline_task*/
    bit [511:0] data;
    bit [31:0]  mix;
    data[31:0] = token;
    data[71:32] = addr;
    mix = (token * 32'h9E37_79B1) ^ addr[31:0] ^ {addr[39:32], 24'hC3_A5_01};
    if (mix == 0) mix = 32'h1;
    data[95:72] = mix[23:0];
    for (int word = 3; word < 16; word++) begin
      mix ^= mix << 13;
      mix ^= mix >> 17;
      mix ^= mix << 5;
      data[word*32 +: 32] = mix;
    end
    return data;
  endfunction

  class iwc_model;

    string  test_name;
    longint now;
    int     failures;
    int     failure_limit = 25;

    // WRITE LOG
    write_t writes[int];
    int     next_order;
    int     floor_order;          // first write of the current core epoch

    // PER-LINE STATE
    int     newest_token[bit [39:0]];
    int     drained_order[bit [39:0]];
    bit     dirty[bit [39:0]];    // newest write not yet drained

    // PREDICTION
    bit [3:0] counter[SLICES][SIGNATURES];
    longint   last_update[SLICES][SIGNATURES];
    bit       predict_en;
    bit [3:0] dead_threshold;

    // EXACT CACHE
    way_t   ways[SLICES][SETS][WAYS];
    int     expected[SLICES][2][$];          // tokens, in drain order per port
    int     flushing[SLICES][bit [39:0]];    // lines that a flush must still drain
    int     source[SLICES];                  // -1 none, 0 or 1 one channel, 2 both
    bit     exact[SLICES];

    // COUNTS
    int     accepted;
    int     drains[2];
    int     overwritten;
    int     victims;
    int     flush_drains;
    int     feedback_count;

    function new(string name);
      test_name = name;
      now = 0;
      failures = 0;
      next_order = 0;
      accepted = 0;
      drains = '{0, 0};
      overwritten = 0;
      victims = 0;
      flush_drains = 0;
      feedback_count = 0;
      reset_core();
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= failure_limit)
        $display("BENCH FAIL %s cycle %0d: %s", test_name, now, message);
    endfunction

    function void reset_core();
      for (int index = 0; index < SLICES * SETS * WAYS; index++)
        ways[index / (SETS * WAYS)][(index / WAYS) % SETS][index % WAYS] =
          '{valid: 1'b0, tag: '0, rrpv: 2'd3, sig: '0, bypass: 1'b0, token: -1};
      for (int s = 0; s < SLICES; s++) begin
        for (int sig = 0; sig < SIGNATURES; sig++) begin
          counter[s][sig] = 4'd0;
          last_update[s][sig] = -1000;
        end
        expected[s][PORT_LLC].delete();
        expected[s][PORT_MEM].delete();
        flushing[s].delete();
        source[s] = -1;
        exact[s] = 1'b1;
      end
      dirty.delete();
      predict_en = 1'b1;
      dead_threshold = 4'd8;
      floor_order = next_order;
    endfunction

    // A slice that has taken writes from both channels may order them freely, so
    // its exact state is dropped until a flush or a reset empties it.
    function void lose_exact(int s);
      if (!exact[s]) return;
      exact[s] = 1'b0;
      expected[s][PORT_LLC].delete();
      expected[s][PORT_MEM].delete();
      flushing[s].delete();
    endfunction

    function bit predicted_dead(int s, bit [10:0] sig);
      return predict_en && (counter[s][sig] >= dead_threshold);
    endfunction

    function void present(int token, bit [39:0] addr, bit [10:0] sig, int channel);
      write_t record;
      record.addr = addr;
      record.sig = sig;
      record.channel = channel;
      record.cycle = -1;
      record.order = -1;
      writes[token] = record;
    endfunction

    // INBOUND HANDSHAKE
    function void accept(int token);
      write_t record = writes[token];
      int s = slice_of(record.addr);
      record.cycle = now;
      record.order = next_order++;
      record.dead = predicted_dead(s, record.sig);
      record.certain = (now - last_update[s][record.sig]) >= QUIET_CYCLES;
      writes[token] = record;
      accepted++;

      if (dirty.exists(record.addr) && newest_token.exists(record.addr)) begin
        if (writes[newest_token[record.addr]].order >= floor_order) overwritten++;
      end
      newest_token[record.addr] = token;
      dirty[record.addr] = 1'b1;

      if (source[s] == -1) source[s] = record.channel;
      else if (source[s] != record.channel) source[s] = 2;
      if (source[s] == 2) lose_exact(s);
      if (!record.certain) lose_exact(s);
      if (exact[s]) apply(s, token);
    endfunction

    // Replacement as the slice applies it
    function void apply(int s, int token);
      write_t    record = writes[token];
      int        set = record.addr[7:3];
      bit [31:0] tag = record.addr[39:8];
      int        way = -1;
      int        oldest;

      for (int w = 0; w < WAYS; w++)
        if (way < 0 && ways[s][set][w].valid && ways[s][set][w].tag == tag) way = w;
      if (way >= 0) begin
        ways[s][set][way].rrpv = 2'd0;
        ways[s][set][way].sig = record.sig;
        ways[s][set][way].bypass = record.dead;
        ways[s][set][way].token = token;
        return;
      end

      for (int w = 0; w < WAYS; w++)
        if (way < 0 && !ways[s][set][w].valid) way = w;
      if (way < 0) begin
        oldest = 0;
        for (int w = 0; w < WAYS; w++)
          if (ways[s][set][w].rrpv > oldest) oldest = ways[s][set][w].rrpv;
        for (int w = 0; w < WAYS; w++)
          ways[s][set][w].rrpv += 2'(3 - oldest);
        for (int w = 0; w < WAYS; w++)
          if (way < 0 && ways[s][set][w].rrpv == 2'd3) way = w;
        expected[s][ways[s][set][way].bypass ? PORT_MEM : PORT_LLC].push_back(ways[s][set][way].token);
        victims++;
      end

      ways[s][set][way].valid = 1'b1;
      ways[s][set][way].tag = tag;
      ways[s][set][way].rrpv = record.dead ? 2'd3 : 2'd2;
      ways[s][set][way].sig = record.sig;
      ways[s][set][way].bypass = record.dead;
      ways[s][set][way].token = token;
    endfunction

    // FEEDBACK HANDSHAKE
    function void feedback(bit [63:0] record);
      int       s = slice_of(record[39:0]);
      bit [10:0] sig = record[50:40];
      if (record[51]) begin
        if (counter[s][sig] != 0) counter[s][sig]--;
      end else begin
        if (counter[s][sig] != 15) counter[s][sig]++;
      end
      last_update[s][sig] = now;
      feedback_count++;
    endfunction

    // OUTBOUND HANDSHAKE
    function void drain(int port, bit [39:0] addr, bit [511:0] data, bit [10:0] sig);
      int     token = data[31:0];
      int     s = slice_of(addr);
      write_t record;
      string  where = $sformatf("%s drain of line %h", port == PORT_LLC ? "llc" : "mem", addr);

      drains[port]++;
      if (writes.exists(token)) record = writes[token];
      else record.cycle = -1;
      if (record.cycle < 0) begin
        fail($sformatf("%s carries data of no accepted write (token field %h)", where, data[31:0]));
        return;
      end
      if (record.addr != addr) begin
        fail($sformatf("%s carries data written to line %h", where, record.addr));
        return;
      end
      if (data != line_data(token, addr)) begin
        fail($sformatf("%s differs from the data written (write %0d)", where, token));
        return;
      end
      if (port == PORT_LLC && sig != record.sig)
        fail($sformatf("%s has llc_sig %h where the write had %h", where, sig, record.sig));
      if (record.order < floor_order)
        fail($sformatf("%s carries data accepted before the last core reset", where));
      if (drained_order.exists(addr) && record.order <= drained_order[addr])
        fail($sformatf("%s: write %0d drained after write %0d of the same line or again",
                       where, record.order, drained_order[addr]));
      else
        drained_order[addr] = record.order;
      if (record.certain && port != (record.dead ? PORT_MEM : PORT_LLC))
        fail($sformatf("%s: the line was predicted %s when written", where,
                       record.dead ? "dead" : "live"));
      if (newest_token.exists(addr) && newest_token[addr] == token) dirty.delete(addr);

      if (!exact[s]) return;
      if (expected[s][port].size() != 0) begin
        int want = expected[s][port].pop_front();
        if (want != token)
          fail($sformatf("%s: slice %0d should drain line %h (write %0d) next on this port",
                         where, s, writes[want].addr, writes[want].order));
      end else if (flushing[s].exists(addr)) begin
        if (flushing[s][addr] != token)
          fail($sformatf("%s: the flush should drain write %0d of it", where,
                         writes[flushing[s][addr]].order));
        else if (writes[token].dead != (port == PORT_MEM))
          fail($sformatf("%s: the flush should drain it to the other port", where));
        flushing[s].delete(addr);
        flush_drains++;
      end else begin
        fail($sformatf("%s: slice %0d had chosen no drain for this port", where, s));
      end
    endfunction

    // FLUSH
    // Flat loops over every way keep the simulator from unrolling them.
    function void flush_start();
      for (int index = 0; index < SLICES * SETS * WAYS; index++) begin
        int s = index / (SETS * WAYS);
        int set = (index / WAYS) % SETS;
        int w = index % WAYS;
        if (ways[s][set][w].valid) begin
          if (exact[s]) flushing[s][line_addr(s, set, ways[s][set][w].tag)] = ways[s][set][w].token;
          ways[s][set][w].valid = 1'b0;
        end
      end
    endfunction

    // Every line whose newest write came before the limit must have been drained.
    function void check_drained(int order_limit, string when);
      int missing = 0;
      foreach (dirty[addr]) begin
        write_t record = writes[newest_token[addr]];
        if (record.order >= floor_order && record.order < order_limit) begin
          missing++;
          if (missing <= 4)
            fail($sformatf("%s: line %h still holds write %0d (cycle %0d) that was never drained",
                           when, addr, record.order, record.cycle));
        end
      end
      if (missing > 4) fail($sformatf("%s: %0d lines in all were not drained", when, missing));
      for (int s = 0; s < SLICES; s++) begin
        for (int port = 0; port < 2; port++)
          if (expected[s][port].size() != 0)
            fail($sformatf("%s: slice %0d still owes %0d %s drains", when, s,
                           expected[s][port].size(), port == PORT_LLC ? "llc" : "mem"));
        if (flushing[s].num() != 0)
          fail($sformatf("%s: slice %0d still owes %0d flush drains", when, s, flushing[s].num()));
      end
    endfunction

    // After a checked flush every slice is empty, so its exact state holds again.
    function void regain_exact();
      for (int index = 0; index < SLICES * SETS * WAYS; index++)
        ways[index / (SETS * WAYS)][(index / WAYS) % SETS][index % WAYS].valid = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        source[s] = -1;
        exact[s] = 1'b1;
      end
    endfunction

  endclass

endpackage
