// Staging table of lines in flight and the dispatch decision of the tag pipeline.
module iwc_slice_staging (
  input  wire        clk_core,
  input  wire        rst_core_n,

  input  wire        head_valid,
  input  wire [36:0] head_addr,
  input  wire        pipe_busy,
  input  wire        init_busy,
  input  wire        flush_sweep,
  input  wire        flush_request,
  input  wire        drain_free,
  output wire        dispatch_line,
  output wire        dispatch_flush,
  output wire [3:0]  dispatch_slot,

  input  wire        decision_valid,
  input  wire        decision_flush,
  input  wire [36:0] decision_addr,
  input  wire        decision_victim,
  input  wire [36:0] decision_victim_addr,
  input  wire [3:0]  decision_slot,

  input  wire [1:0]  accept_free,         // one per outbound port
  input  wire [3:0]  accept_slot_llc,
  input  wire [3:0]  accept_slot_mem,

  input  wire [3:0]  read_slot,
  output wire [36:0] read_addr,
  output wire        empty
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

  localparam SLOTS = 12;

  function [SLOTS-1:0] lowest_one;
    input [SLOTS-1:0] bits;
    integer i;
    begin
      for (i = 0; i < SLOTS; i = i + 1)
        lowest_one[i] = bits[i] & ~|(bits & ((12'd1 << i) - 12'd1));
    end
  endfunction

  function [3:0] encode;
    input [SLOTS-1:0] one_hot;
    integer i;
    begin
      encode = 4'd0;
      for (i = 0; i < SLOTS; i = i + 1)
        encode = encode | (one_hot[i] ? i[3:0] : 4'd0);
    end
  endfunction

  // VICTIM SLOTS

  reg [SLOTS-1:0]    slot_busy;          // reserved at dispatch or holding a victim
  reg [SLOTS-1:0]    slot_valid;         // holding a victim until its drain is accepted
  reg [SLOTS*37-1:0] slot_addr;

  wire [SLOTS-1:0] free_one_hot = lowest_one(~slot_busy);
  wire             slot_free = |(~slot_busy);

  // LINE IN DATA WRITE

  reg        write_valid;
  reg [36:0] write_addr;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      write_valid <= 1'b0;
    else
      write_valid <= decision_valid & ~decision_flush;
  end

  always @(posedge clk_core) begin
    write_addr <= decision_addr;
  end

  // ADDRESS COMPARE

  // A victim is compared from the decision register and enters its slot one edge later, which keeps the slot
  // writes off the tag compare path.
  reg [SLOTS-1:0] slot_match;

  always @* begin : compare
    integer s;

    for (s = 0; s < SLOTS; s = s + 1)
      slot_match[s] = slot_valid[s] & (slot_addr[s*37 +: 37] == head_addr);
  end

  wire decision_line_match = decision_valid & ~decision_flush & (decision_addr == head_addr);
  wire decision_victim_match = decision_valid & decision_victim & (decision_victim_addr == head_addr);
  wire write_match = write_valid & (write_addr == head_addr);
  wire in_flight = |slot_match | decision_line_match | decision_victim_match | write_match;

  // DISPATCH

  wire resources = ~pipe_busy & drain_free & slot_free;

  assign dispatch_flush = flush_request & ~init_busy & resources;
  assign dispatch_line = head_valid & ~init_busy & ~flush_sweep & resources & ~in_flight;
  assign dispatch_slot = encode(free_one_hot);

  // SLOT UPDATE

  wire [SLOTS-1:0] reserve = (dispatch_line | dispatch_flush) ? free_one_hot : {SLOTS{1'b0}};
  wire [SLOTS-1:0] decided = decision_valid ? (12'd1 << decision_slot) : {SLOTS{1'b0}};
  wire [SLOTS-1:0] filled = decision_victim ? decided : {SLOTS{1'b0}};
  wire [SLOTS-1:0] unused = decision_victim ? {SLOTS{1'b0}} : decided;
  wire [SLOTS-1:0] accepted = (accept_free[0] ? (12'd1 << accept_slot_llc) : {SLOTS{1'b0}})
                            | (accept_free[1] ? (12'd1 << accept_slot_mem) : {SLOTS{1'b0}});

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_busy <= {SLOTS{1'b0}};
      slot_valid <= {SLOTS{1'b0}};
    end else begin
      slot_busy <= (slot_busy | reserve) & ~unused & ~accepted;
      slot_valid <= (slot_valid | filled) & ~accepted;
    end
  end

  always @(posedge clk_core) begin : slot_write
    integer s;

    for (s = 0; s < SLOTS; s = s + 1)
      if (filled[s])
        slot_addr[s*37 +: 37] <= decision_victim_addr;
  end

  reg [36:0] slot_read;

  always @* begin : slot_select
    integer s;

    slot_read = 37'd0;
    for (s = 0; s < SLOTS; s = s + 1)
      slot_read = slot_read | (slot_addr[s*37 +: 37] & {37{read_slot == s[3:0]}});
  end

  assign read_addr = slot_read;
  assign empty = ~|slot_busy;

  // CHECKS

  always @(posedge clk_core) begin
    if (rst_core_n && checks_armed) begin
      assert (!(decision_valid && !slot_busy[decision_slot]))
        else $error("staging: decision for a slot that was not reserved");
      assert (!(|(accepted & ~slot_valid)))
        else $error("staging: acceptance of a slot that holds no victim");
      assert (!(dispatch_line && dispatch_flush))
        else $error("staging: line and flush operation dispatched together");
    end
  end

endmodule
