// Tag pipeline: tag read, compare, replacement, write-back and the decision register.
module iwc_slice_tagpipe (
  input  wire         clk_core,
  input  wire         rst_core_n,

  input  wire         dispatch_line,
  input  wire         dispatch_flush,
  input  wire         flush_sweep,
  input  wire [4:0]   flush_set,
  input  wire [36:0]  head_addr,
  input  wire [10:0]  head_sig,
  input  wire [2:0]   dispatch_drain,
  input  wire [3:0]   dispatch_slot,
  output wire         pipe_busy,

  input  wire         init_tag_write,
  input  wire [4:0]   init_set,

  input  wire         dead,               // prediction of the line in the compare cycle

  output reg          decision_valid,
  output reg          decision_flush,
  output reg  [2:0]   decision_way,
  output reg  [36:0]  decision_addr,
  output reg          decision_victim,
  output reg  [36:0]  decision_victim_addr,
  output reg  [10:0]  decision_victim_sig,
  output reg          decision_victim_port,
  output reg          decision_more,      // a flush operation left another valid way in its set
  output reg  [2:0]   decision_drain,
  output reg  [3:0]   decision_slot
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

  localparam WAYS = 8;
  localparam ENTRY = 46;

  function [WAYS-1:0] lowest_one;
    input [WAYS-1:0] bits;
    integer i;
    begin
      for (i = 0; i < WAYS; i = i + 1)
        lowest_one[i] = bits[i] & ~|(bits & ((8'd1 << i) - 8'd1));
    end
  endfunction

  function [2:0] encode;
    input [WAYS-1:0] one_hot;
    integer i;
    begin
      encode = 3'd0;
      for (i = 0; i < WAYS; i = i + 1)
        encode = encode | (one_hot[i] ? i[2:0] : 3'd0);
    end
  endfunction

  reg decision_dead;

  // READ REGISTER

  reg        read_valid;
  reg        read_flush;
  reg [36:0] read_addr;
  reg [10:0] read_sig;
  reg [2:0]  read_drain;
  reg [3:0]  read_slot;

  wire dispatch = dispatch_line | dispatch_flush;
  wire [36:0] dispatch_addr = flush_sweep ? {32'd0, flush_set} : head_addr;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      read_valid <= 1'b0;
    else
      read_valid <= dispatch;
  end

  always @(posedge clk_core) begin
    read_flush <= dispatch_flush;
    read_addr <= dispatch_addr;
    read_sig <= head_sig;
    read_drain <= dispatch_drain;
    read_slot <= dispatch_slot;
  end

  assign pipe_busy = read_valid;

  wire [31:0] read_tag = read_addr[36:5];
  wire [4:0]  read_set = read_addr[4:0];

  // TAG ARRAYS

  wire [WAYS*ENTRY-1:0] tag_read_data;
  reg  [WAYS*ENTRY-1:0] tag_write_data;
  wire [WAYS-1:0]       write_way;
  wire [WAYS-1:0]       tag_enable = {WAYS{dispatch | init_tag_write}} | ({WAYS{read_valid}} & write_way);
  wire [WAYS-1:0]       tag_write = read_valid ? write_way : {WAYS{init_tag_write}};
  wire [4:0]            tag_set = read_valid ? read_set : (init_tag_write ? init_set : dispatch_addr[4:0]);

  iwc_tag_ram u_tag_ram_0 (
    .clk        (clk_core),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_set),
    .write_data (tag_write_data[0*ENTRY +: ENTRY]),
    .read_data  (tag_read_data[0*ENTRY +: ENTRY])
  );

  iwc_tag_ram u_tag_ram_1 (
    .clk        (clk_core),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_set),
    .write_data (tag_write_data[1*ENTRY +: ENTRY]),
    .read_data  (tag_read_data[1*ENTRY +: ENTRY])
  );

  iwc_tag_ram u_tag_ram_2 (
    .clk        (clk_core),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (tag_set),
    .write_data (tag_write_data[2*ENTRY +: ENTRY]),
    .read_data  (tag_read_data[2*ENTRY +: ENTRY])
  );

  iwc_tag_ram u_tag_ram_3 (
    .clk        (clk_core),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (tag_set),
    .write_data (tag_write_data[3*ENTRY +: ENTRY]),
    .read_data  (tag_read_data[3*ENTRY +: ENTRY])
  );

  iwc_tag_ram u_tag_ram_4 (
    .clk        (clk_core),
    .enable     (tag_enable[4]),
    .write      (tag_write[4]),
    .address    (tag_set),
    .write_data (tag_write_data[4*ENTRY +: ENTRY]),
    .read_data  (tag_read_data[4*ENTRY +: ENTRY])
  );

  iwc_tag_ram u_tag_ram_5 (
    .clk        (clk_core),
    .enable     (tag_enable[5]),
    .write      (tag_write[5]),
    .address    (tag_set),
    .write_data (tag_write_data[5*ENTRY +: ENTRY]),
    .read_data  (tag_read_data[5*ENTRY +: ENTRY])
  );

  iwc_tag_ram u_tag_ram_6 (
    .clk        (clk_core),
    .enable     (tag_enable[6]),
    .write      (tag_write[6]),
    .address    (tag_set),
    .write_data (tag_write_data[6*ENTRY +: ENTRY]),
    .read_data  (tag_read_data[6*ENTRY +: ENTRY])
  );

  iwc_tag_ram u_tag_ram_7 (
    .clk        (clk_core),
    .enable     (tag_enable[7]),
    .write      (tag_write[7]),
    .address    (tag_set),
    .write_data (tag_write_data[7*ENTRY +: ENTRY]),
    .read_data  (tag_read_data[7*ENTRY +: ENTRY])
  );

  // BYPASS FLAGS

  reg [255:0] bypass_flag;

  wire [WAYS-1:0] bypass_row = bypass_flag[read_set*8 +: 8];

  always @(posedge clk_core) begin
    if (!rst_core_n)
      bypass_flag <= 256'd0;
    else if (decision_valid & ~decision_flush)
      bypass_flag[{decision_addr[4:0], decision_way}] <= decision_dead;
  end

  // COMPARE AND REPLACEMENT

  // Entry fields: tag 31:0, valid 32, re-reference value 34:33, signature 45:35.
  reg [WAYS-1:0]    way_valid;
  reg [WAYS-1:0]    hit;
  reg [WAYS-1:0]    at_three;
  reg [WAYS-1:0]    at_two;
  reg [WAYS-1:0]    at_one;
  reg [WAYS-1:0]    at_zero;
  reg [WAYS*32-1:0] way_tag;
  reg [WAYS*11-1:0] way_sig;
  reg [WAYS*2-1:0]  way_rrpv;

  always @* begin : fields
    integer w;

    for (w = 0; w < WAYS; w = w + 1) begin
      way_tag[w*32 +: 32] = tag_read_data[w*ENTRY +: 32];
      way_valid[w] = tag_read_data[w*ENTRY + 32];
      way_rrpv[w*2 +: 2] = tag_read_data[w*ENTRY + 33 +: 2];
      way_sig[w*11 +: 11] = tag_read_data[w*ENTRY + 35 +: 11];
      hit[w] = way_valid[w] & ~read_flush & (way_tag[w*32 +: 32] == read_tag);
      at_three[w] = (way_rrpv[w*2 +: 2] == 2'd3);
      at_two[w] = (way_rrpv[w*2 +: 2] == 2'd2);
      at_one[w] = (way_rrpv[w*2 +: 2] == 2'd1);
      at_zero[w] = (way_rrpv[w*2 +: 2] == 2'd0);
    end
  end

  wire any_hit = |hit;
  wire any_valid = |way_valid;
  wire any_invalid = ~&way_valid;
  wire any_three = |at_three;
  wire any_two = |at_two;
  wire any_one = |at_one;

  // The ways at the largest value reach 3 after aging, so the victim is the lowest of them.
  wire [WAYS-1:0] at_largest = at_three
                             | (at_two & {WAYS{~any_three}})
                             | (at_one & {WAYS{~any_three & ~any_two}})
                             | (at_zero & {WAYS{~any_three & ~any_two & ~any_one}});
  wire [1:0] raise = {~(any_three | any_two), ~(any_three | (~any_two & any_one))};

  wire [WAYS-1:0] first_valid = lowest_one(way_valid);
  wire [WAYS-1:0] first_invalid = lowest_one(~way_valid);
  wire [WAYS-1:0] first_largest = lowest_one(at_largest);

  wire [WAYS-1:0] fill = read_flush ? first_valid : (any_invalid ? first_invalid : first_largest);
  wire            victim = read_flush ? any_valid : (~any_hit & ~any_invalid);
  wire            age = ~read_flush & ~any_hit & ~any_invalid & ~any_three;
  wire [WAYS-1:0] target = any_hit ? hit : fill;
  wire [1:0]      insert_rrpv = dead ? 2'd3 : 2'd2;

  assign write_way = any_hit ? hit : (fill | {WAYS{age}});

  // WRITE-BACK ENTRIES

  reg [WAYS*ENTRY-1:0] new_entry;

  always @* begin : write_back
    integer w;
    reg [1:0] new_rrpv;

    for (w = 0; w < WAYS; w = w + 1) begin
      if (hit[w])
        new_rrpv = 2'd0;
      else if (fill[w])
        new_rrpv = insert_rrpv;
      else
        new_rrpv = way_rrpv[w*2 +: 2] + raise;
      if (read_flush)
        new_entry[w*ENTRY +: ENTRY] = {way_sig[w*11 +: 11], way_rrpv[w*2 +: 2], 1'b0, way_tag[w*32 +: 32]};
      else
        new_entry[w*ENTRY +: ENTRY] = {(hit[w] | fill[w]) ? read_sig : way_sig[w*11 +: 11],
                                       new_rrpv,
                                       1'b1,
                                       fill[w] ? read_tag : way_tag[w*32 +: 32]};
    end
  end

  // The init sweep writes the entries with the valid bit cleared, and the other fields of an invalid way are
  // never read, so only the valid bits need the mux.
  always @* begin : valid_bits
    integer w;

    tag_write_data = new_entry;
    for (w = 0; w < WAYS; w = w + 1)
      tag_write_data[w*ENTRY + 32] = read_valid & new_entry[w*ENTRY + 32];
  end

  // VICTIM FIELDS

  reg [31:0] victim_tag;
  reg [10:0] victim_sig;

  always @* begin : victim_select
    integer w;

    victim_tag = 32'd0;
    victim_sig = 11'd0;
    for (w = 0; w < WAYS; w = w + 1) begin
      victim_tag = victim_tag | (way_tag[w*32 +: 32] & {32{fill[w]}});
      victim_sig = victim_sig | (way_sig[w*11 +: 11] & {11{fill[w]}});
    end
  end

  // DECISION REGISTER

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      decision_valid <= 1'b0;
      decision_victim <= 1'b0;
    end else begin
      decision_valid <= read_valid;
      decision_victim <= read_valid & victim;
    end
  end

  always @(posedge clk_core) begin
    decision_flush <= read_flush;
    decision_way <= encode(target);
    decision_addr <= read_addr;
    decision_dead <= dead;
    decision_victim_addr <= {victim_tag, read_set};
    decision_victim_sig <= victim_sig;
    decision_victim_port <= |(fill & bypass_row);
    decision_more <= |(way_valid & ~first_valid);
    decision_drain <= read_drain;
    decision_slot <= read_slot;
  end

  // CHECKS

  always @(posedge clk_core) begin
    if (rst_core_n && checks_armed) begin
      assert (!(dispatch && (read_valid || init_tag_write)))
        else $error("tag pipeline: dispatch into a busy slot");
      assert (!(read_valid && !read_flush && ((hit & (hit - 8'd1)) != 8'd0)))
        else $error("tag pipeline: a line hits in two ways");
    end
  end

endmodule
