// Station line buffer and beat gearbox into one slice.
module iwc_inbound_buffer #(
  parameter LINES = 3,
  parameter IQ_CREDITS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // inbound lanes
  input  wire         lane0_hit,
  input  wire         lane1_hit,
  input  wire [559:0] lane0_line,       // {data, sig, a[39:3]}
  input  wire [559:0] lane1_line,
  output reg          credit_return,
  output wire         idle,

  // slice inbound port
  output reg          ib_valid,
  output reg          ib_beat,
  output reg  [255:0] ib_data,
  output reg  [36:0]  ib_addr,
  output reg  [10:0]  ib_sig,
  input  wire         ib_credit
);

  // CHECKS ARMED
  // The assertions wait for a first reset, since a simulation that starts from
  // random register values means nothing before it. The flag drives only them.
  /* verilator lint_off PROCASSINIT */
  reg checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // ARRIVALS
  wire any_hit;
  wire both_hit;
  wire first_lane1;
  wire [303:0] first_line;

  assign any_hit = lane0_hit | lane1_hit;
  assign both_hit = lane0_hit & lane1_hit;
  assign first_lane1 = lane1_hit & ~lane0_hit;
  assign first_line = first_lane1 ? lane1_line[303:0] : lane0_line[303:0];

  // LINE ENTRIES
  reg  [LINES-1:0] write_ptr;          // one-hot
  reg  [LINES-1:0] read_ptr;           // one-hot
  wire [LINES-1:0] write_after;
  wire [LINES-1:0] write_after_two;
  wire [LINES-1:0] read_after;
  wire [559:0]     entry_line [0:LINES-1];
  reg  [559:0]     head_line;
  integer          e;

  assign write_after = {write_ptr[LINES-2:0], write_ptr[LINES-1]};
  assign write_after_two = {write_after[LINES-2:0], write_after[LINES-1]};
  assign read_after = {read_ptr[LINES-2:0], read_ptr[LINES-1]};

  genvar entry;
  generate
    for (entry = 0; entry < LINES; entry = entry + 1) begin : g_entry
      wire        load;
      wire        from_lane1;
      wire        gated_clk;
      reg [559:0] line;

      // With two arrivals, lane 0 goes first. They are never writes to one
      // line, since steering holds the younger of such a pair.
      assign load = (any_hit & write_ptr[entry]) | (both_hit & write_after[entry]);
      assign from_lane1 = write_ptr[entry] ? first_lane1 : ~first_lane1;

      iwc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        line <= from_lane1 ? lane1_line : lane0_line;

      assign entry_line[entry] = line;
    end
  endgenerate

  always @(*) begin
    head_line = 560'd0;
    for (e = 0; e < LINES; e = e + 1)
      head_line = head_line | (entry_line[e] & {560{read_ptr[e]}});
  end

  // BEAT SELECTION
  // With the buffer empty, beat 0 of an arriving line goes straight into the
  // boundary register while the line is written, which keeps the decision at
  // 5 cycles from the handshake.
  reg  [1:0]   count;                 // lines still to send beat 0
  reg          beat_pending;
  reg  [2:0]   iq_count;
  reg          credit_in;
  wire         buffered;
  wire         iq_open;
  wire         send_first;
  wire         send;
  wire [255:0] beat_data;
  wire [47:0]  beat_tag;

  assign buffered = count != 2'd0;
  assign iq_open = (iq_count != 3'd0) | credit_in;
  assign send_first = ~beat_pending & iq_open & (buffered | any_hit);
  assign send = send_first | beat_pending;

  assign beat_data = beat_pending ? head_line[559:304] : buffered ? head_line[303:48] : first_line[303:48];
  assign beat_tag = (beat_pending | buffered) ? head_line[47:0] : first_line[47:0];

  // BOUNDARY REGISTER
  wire beat_clk;

  iwc_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    ib_data <= beat_data;
    ib_addr <= beat_tag[36:0];
    ib_sig <= beat_tag[47:37];
  end

  // CONTROL
  // The credit of an entry goes back with beat 0. Beat 1 always reads the
  // entry in the next cycle, and a line sent on that credit reaches the
  // station three cycles later at the earliest, so it cannot overwrite beat 1.
  // This keeps the station credit loop at three cycles.
  localparam [2:0] IQ_FULL = IQ_CREDITS;
  wire [1:0] count_next;
  wire [2:0] iq_next;

  assign count_next = count + {1'b0, lane0_hit} + {1'b0, lane1_hit} - {1'b0, send_first};
  assign iq_next = iq_count + {2'b00, credit_in} - {2'b00, send_first};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {{(LINES-1){1'b0}}, 1'b1};
      read_ptr <= {{(LINES-1){1'b0}}, 1'b1};
      count <= 2'd0;
      beat_pending <= 1'b0;
      iq_count <= IQ_FULL;
      credit_in <= 1'b0;
      credit_return <= 1'b0;
      ib_valid <= 1'b0;
      ib_beat <= 1'b0;
    end else begin
      write_ptr <= both_hit ? write_after_two : any_hit ? write_after : write_ptr;
      read_ptr <= beat_pending ? read_after : read_ptr;
      count <= count_next;
      beat_pending <= send_first;
      iq_count <= iq_next;
      credit_in <= ib_credit;
      credit_return <= send_first;
      ib_valid <= send;
      ib_beat <= beat_pending;
    end
  end

  assign idle = ~buffered & ~any_hit & ~beat_pending & (iq_count == IQ_FULL);

  // CHECKS
  always @(posedge clk)
    if (rst_n && checks_armed) begin
      assert ({1'b0, count} + {2'b00, beat_pending} + {2'b00, lane0_hit} + {2'b00, lane1_hit} <= LINES);
      assert (!(credit_in && iq_count == IQ_FULL));
    end

endmodule
