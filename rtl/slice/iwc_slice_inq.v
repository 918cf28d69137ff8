// Inbound beat register and four-line input queue of the slice.
module iwc_slice_inq (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         scan_en,

  input  wire         ib_valid,
  input  wire         ib_beat,
  input  wire [255:0] ib_data,
  input  wire [36:0]  ib_addr,
  input  wire [10:0]  ib_sig,
  output reg          ib_credit,

  output wire         head_valid,
  output wire [36:0]  head_addr,
  output wire [10:0]  head_sig,
  input  wire         dispatch_line,

  input  wire         release_line,       // data of the oldest dispatched line is written this cycle
  output wire [511:0] release_data,
  output wire         empty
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

  localparam LINES = 4;

  // INPUT REGISTER

  reg         in_valid;
  reg         in_beat;
  reg [255:0] in_data;
  reg [36:0]  in_addr;
  reg [10:0]  in_sig;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      in_valid <= 1'b0;
    else
      in_valid <= ib_valid;
  end

  always @(posedge clk_core) begin
    in_beat <= ib_beat;
    in_data <= ib_data;
    in_addr <= ib_addr;
    in_sig <= ib_sig;
  end

  wire first_beat = in_valid & ~in_beat;
  wire second_beat = in_valid & in_beat;

  // QUEUE CONTROL

  // The dispatch pointer is one-hot, so that the head of the queue is one AND-OR level behind flops on the
  // staging compare loop.
  reg [LINES-1:0] entry_valid;            // beat 0 written, line not yet released
  reg [LINES-1:0] waiting;                // beat 0 written, line not yet dispatched
  reg [LINES-1:0] dispatch_one_hot;
  reg [1:0]       write_pointer;
  reg [1:0]       release_pointer;

  wire [LINES-1:0] head_select = waiting & dispatch_one_hot;
  wire             queued = |head_select;

  wire [LINES-1:0] write_select = first_beat ? (4'b0001 << write_pointer) : 4'b0000;
  wire [LINES-1:0] dispatch_select = dispatch_line ? dispatch_one_hot : 4'b0000;
  wire [LINES-1:0] release_select = release_line ? (4'b0001 << release_pointer) : 4'b0000;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      entry_valid <= {LINES{1'b0}};
      waiting <= {LINES{1'b0}};
      dispatch_one_hot <= 4'b0001;
      write_pointer <= 2'd0;
      release_pointer <= 2'd0;
      ib_credit <= 1'b0;
    end else begin
      entry_valid <= (entry_valid | write_select) & ~release_select;
      waiting <= (waiting | write_select) & ~dispatch_select;
      if (dispatch_line)
        dispatch_one_hot <= {dispatch_one_hot[LINES-2:0], dispatch_one_hot[LINES-1]};
      if (second_beat)
        write_pointer <= write_pointer + 2'd1;
      if (release_line)
        release_pointer <= release_pointer + 2'd1;
      ib_credit <= release_line;
    end
  end

  // ENTRY STORAGE

  wire [LINES*37-1:0]  entry_addr;
  wire [LINES*11-1:0]  entry_sig;
  wire [LINES*512-1:0] entry_data;

  genvar e;
  generate
    for (e = 0; e < LINES; e = e + 1) begin : entry
      wire low_clk;
      wire high_clk;
      reg [36:0]  addr;
      reg [10:0]  sig;
      reg [255:0] low_data;
      reg [255:0] high_data;

      iwc_clock_gate u_low_gate (
        .clk         (clk_core),
        .enable      (first_beat & (write_pointer == e)),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      iwc_clock_gate u_high_gate (
        .clk         (clk_core),
        .enable      (second_beat & (write_pointer == e)),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always @(posedge low_clk) begin
        addr <= in_addr;
        sig <= in_sig;
        low_data <= in_data;
      end

      always @(posedge high_clk) begin
        high_data <= in_data;
      end

      assign entry_addr[e*37 +: 37] = addr;
      assign entry_sig[e*11 +: 11] = sig;
      assign entry_data[e*512 +: 512] = {high_data, low_data};
    end
  endgenerate

  // HEAD OF QUEUE

  // A line with nothing ahead of it is offered from the input register while its beat 0 is written.
  reg [36:0] head_line_addr;
  reg [10:0] head_line_sig;

  always @* begin : head_line
    integer h;

    head_line_addr = in_addr & {37{~queued}};
    head_line_sig = in_sig & {11{~queued}};
    for (h = 0; h < LINES; h = h + 1) begin
      head_line_addr = head_line_addr | (entry_addr[h*37 +: 37] & {37{head_select[h]}});
      head_line_sig = head_line_sig | (entry_sig[h*11 +: 11] & {11{head_select[h]}});
    end
  end

  assign head_valid = queued | first_beat;
  assign head_addr = head_line_addr;
  assign head_sig = head_line_sig;

  assign release_data = entry_data[release_pointer*512 +: 512];
  assign empty = ~|entry_valid & ~in_valid;

  // CHECKS

  always @(posedge clk_core) begin
    if (rst_core_n && checks_armed) begin
      assert (!(first_beat && entry_valid[write_pointer]))
        else $error("input queue overflow: a line arrived without a credit");
      assert (!(second_beat && !entry_valid[write_pointer]))
        else $error("input queue: beat 1 without beat 0");
      assert (!(release_line && (!entry_valid[release_pointer] || waiting[release_pointer])))
        else $error("input queue: data write of a line that was not dispatched");
      assert (!(first_beat && !queued && dispatch_one_hot != (4'b0001 << write_pointer)))
        else $error("input queue: dispatch pointer does not follow the write pointer");
      assert (!(dispatch_line && !head_valid))
        else $error("input queue: dispatch with no line at the head");
    end
  end

endmodule
