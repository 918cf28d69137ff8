// Init sweep after reset and flush sweep on command.
module iwc_slice_seq (
  input  wire       clk_core,
  input  wire       rst_core_n,

  output reg        init_busy,
  output reg        st_init_busy,
  output wire       init_tag_write,
  output wire [6:0] init_row,

  input  wire       cfg_flush,
  input  wire       dispatch_flush,
  input  wire       decision_valid,
  input  wire       decision_flush,
  input  wire       decision_more,
  input  wire       idle,               // nothing in the pipeline, staging table or drain buffer
  output reg        flush_sweep,
  output wire       flush_request,
  output wire [4:0] flush_set,
  output reg        st_flush_done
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

  // INIT SWEEP

  // One counter runs over the 128 counter rows, and its first 32 values also clear the 32 tag sets.
  reg [6:0] init_count;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      init_busy <= 1'b1;
      init_count <= 7'd0;
    end else if (init_busy) begin
      init_count <= init_count + 7'd1;
      if (init_count == 7'd127)
        init_busy <= 1'b0;
    end
  end

  // The status output has a register of its own, which keeps the internal fan-out of init_busy off the port.
  always @(posedge clk_core) begin
    if (!rst_core_n)
      st_init_busy <= 1'b1;
    else
      st_init_busy <= init_busy;
  end

  assign init_row = init_count;
  assign init_tag_write = init_busy & (init_count[6:5] == 2'd0);

  // FLUSH SWEEP

  reg       flush_start;
  reg       flush_wait;
  reg       operation_pending;
  reg [4:0] sweep_set;

  // A flush operation repeats on its set while the set holds another valid way, and moves to the next set
  // once the decision shows the set empty.
  wire result = decision_valid & decision_flush;
  wire advance = result & ~decision_more;
  wire last = advance & (sweep_set == 5'd31);

  assign flush_request = flush_sweep & (~operation_pending | result) & ~last;
  assign flush_set = advance ? sweep_set + 5'd1 : sweep_set;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      flush_start <= 1'b0;
      flush_sweep <= 1'b0;
      flush_wait <= 1'b0;
      operation_pending <= 1'b0;
      sweep_set <= 5'd0;
      st_flush_done <= 1'b0;
    end else begin
      flush_start <= cfg_flush;
      if (flush_start & ~flush_sweep & ~flush_wait) begin
        flush_sweep <= 1'b1;
        sweep_set <= 5'd0;
      end else if (advance) begin
        sweep_set <= sweep_set + 5'd1;
      end
      if (dispatch_flush)
        operation_pending <= 1'b1;
      else if (result)
        operation_pending <= 1'b0;
      if (last) begin
        flush_sweep <= 1'b0;
        flush_wait <= 1'b1;
      end
      if (flush_wait & idle)
        flush_wait <= 1'b0;
      st_flush_done <= flush_wait & idle;
    end
  end

  // CHECKS

  always @(posedge clk_core) begin
    if (rst_core_n && checks_armed) begin
      assert (!(flush_start && (flush_sweep || flush_wait || init_busy)))
        else $error("flush command while the slice is busy");
    end
  end

endmodule
