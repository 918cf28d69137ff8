// Steering of the two inbound channels onto their lanes.
module iwc_steering #(
  parameter STATION_LINES = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // channel 0 port stage
  input  wire         push0,
  input  wire         write_slot0,
  input  wire         head_slot0,
  input  wire [1:0]   slot_valid0,
  input  wire [79:0]  slot_key0,        // {a[39:3], slice}, slot 1 in the upper half
  input  wire         head_valid0,
  input  wire [562:0] head_payload0,    // {data, sig, a[39:3], slice}
  output wire         pop0,

  // channel 1 port stage
  input  wire         push1,
  input  wire         write_slot1,
  input  wire         head_slot1,
  input  wire [1:0]   slot_valid1,
  input  wire [79:0]  slot_key1,
  input  wire         head_valid1,
  input  wire [562:0] head_payload1,
  output wire         pop1,

  // station credits
  input  wire [7:0]   credit_return,
  output wire         credits_home,

  // inbound lanes
  output reg  [7:0]   lane0_target,     // one-hot slice, zero when idle
  output reg  [559:0] lane0_line,       // {data, sig, a[39:3]}
  output reg  [7:0]   lane1_target,
  output reg  [559:0] lane1_line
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

  // AGE ORDER
  // older[2*i+j] is set when channel 0 slot i was accepted no later than
  // channel 1 slot j. Same-cycle handshakes count channel 0 as older.
  reg  [3:0] older;
  genvar i;
  genvar j;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_row
      for (j = 0; j < 2; j = j + 1) begin : g_column
        localparam [0:0] ROW = i;
        localparam [0:0] COLUMN = j;
        wire fill_row;
        wire fill_column;

        assign fill_row = push0 & (write_slot0 == ROW);
        assign fill_column = push1 & (write_slot1 == COLUMN);

        always @(posedge clk) begin
          if (!rst_n)
            older[2*i+j] <= 1'b0;
          else if (fill_row)
            older[2*i+j] <= fill_column;
          else if (fill_column)
            older[2*i+j] <= 1'b1;
        end
      end
    end
  endgenerate

  // SAME-LINE HOLD
  // Slice number and a[39:3] give back a[2:0], so equal keys mean one line.
  wire [3:0] same_line;
  wire [1:0] row_older;
  wire [1:0] row_same;
  wire [1:0] column_older;
  wire [1:0] column_same;
  wire       hold0;
  wire       hold1;
  wire       head0_older;

  assign same_line[0] = slot_key0[39:0] == slot_key1[39:0];
  assign same_line[1] = slot_key0[39:0] == slot_key1[79:40];
  assign same_line[2] = slot_key0[79:40] == slot_key1[39:0];
  assign same_line[3] = slot_key0[79:40] == slot_key1[79:40];

  assign row_older = head_slot0 ? older[3:2] : older[1:0];
  assign row_same = head_slot0 ? same_line[3:2] : same_line[1:0];
  assign column_older = head_slot1 ? {older[3], older[1]} : {older[2], older[0]};
  assign column_same = head_slot1 ? {same_line[3], same_line[1]} : {same_line[2], same_line[0]};

  assign hold0 = |(slot_valid1 & ~row_older & row_same);
  assign hold1 = |(slot_valid0 & column_older & column_same);
  assign head0_older = head_slot1 ? row_older[1] : row_older[0];

  // CREDIT CHECK
  // A landed return is counted in the cycle that it lands, to save a cycle of
  // the credit loop.
  reg  [2*8-1:0] credit;               // free station entries, 2 bits per slice
  reg  [7:0]     credit_landed;
  wire [2*8-1:0] open_count;
  wire [2:0]     slice0;
  wire [2:0]     slice1;
  wire [1:0]     credit0;
  wire [1:0]     credit1;
  wire           want0;
  wire           want1;
  wire           contest;

  assign slice0 = head_payload0[2:0];
  assign slice1 = head_payload1[2:0];
  assign credit0 = open_count[2*slice0 +: 2];
  assign credit1 = open_count[2*slice1 +: 2];

  assign want0 = head_valid0 & ~hold0;
  assign want1 = head_valid1 & ~hold1;

  // Both heads want the last entry of one slice: the older one goes.
  assign contest = want0 & want1 & (slice0 == slice1) & (credit0 == 2'd1);

  assign pop0 = want0 & (credit0 != 2'd0) & ~(contest & ~head0_older);
  assign pop1 = want1 & (credit1 != 2'd0) & ~(contest & head0_older);

  // CREDIT COUNTS
  // Returns land in a register first, so the spine wire has the whole cycle.
  // A count and its landed return never add up to more than STATION_LINES.
  localparam [1:0] FULL = STATION_LINES;
  wire [7:0] take0;
  wire [7:0] take1;
  wire [7:0] full;

  assign take0 = {8{pop0}} & (8'h01 << slice0);
  assign take1 = {8{pop1}} & (8'h01 << slice1);

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_credit
      wire [1:0] count_next;

      assign open_count[2*s +: 2] = credit[2*s +: 2] + {1'b0, credit_landed[s]};
      assign count_next = open_count[2*s +: 2] - {1'b0, take0[s]} - {1'b0, take1[s]};
      assign full[s] = credit[2*s +: 2] == FULL;

      always @(posedge clk) begin
        if (!rst_n)
          credit[2*s +: 2] <= FULL;
        else
          credit[2*s +: 2] <= count_next;
      end

      always @(posedge clk)
        if (rst_n && checks_armed)
          assert ({1'b0, credit[2*s +: 2]} + {2'b00, credit_landed[s]} - {2'b00, take0[s]} - {2'b00, take1[s]} <= {1'b0, FULL});
    end
  endgenerate

  assign credits_home = &full;

  always @(posedge clk) begin
    if (!rst_n)
      credit_landed <= 8'h00;
    else
      credit_landed <= credit_return;
  end

  // LANE REGISTERS
  wire lane0_clk;
  wire lane1_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane0_target <= 8'h00;
      lane1_target <= 8'h00;
    end else begin
      lane0_target <= take0;
      lane1_target <= take1;
    end
  end

  iwc_clock_gate u_gate_lane0 (
    .clk         (clk),
    .enable      (pop0),
    .test_enable (scan_en),
    .gated_clk   (lane0_clk)
  );

  iwc_clock_gate u_gate_lane1 (
    .clk         (clk),
    .enable      (pop1),
    .test_enable (scan_en),
    .gated_clk   (lane1_clk)
  );

  always @(posedge lane0_clk)
    lane0_line <= head_payload0[562:3];

  always @(posedge lane1_clk)
    lane1_line <= head_payload1[562:3];

endmodule
