// Joint drain scheduler for the LLC and memory ports.
module iwc_drain_scheduler #(
  parameter QUEUE_LINES = 8,
  parameter GRANT_TO_LANE = 5
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] request,           // slice s, port p at bit 2s+p
  input  wire        accept_llc,
  input  wire        accept_mem,
  output reg  [15:0] grant,
  output wire        arrive_llc,
  output wire [2:0]  arrive_llc_slice,
  output wire        arrive_mem,
  output wire [2:0]  arrive_mem_slice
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

  function [2:0] encode;
    input [7:1] onehot;
    begin
      encode[0] = onehot[1] | onehot[3] | onehot[5] | onehot[7];
      encode[1] = onehot[2] | onehot[3] | onehot[6] | onehot[7];
      encode[2] = onehot[4] | onehot[5] | onehot[6] | onehot[7];
    end
  endfunction

  // GRANTS OF THE LAST CYCLE
  wire [7:0] granted_llc;
  wire [7:0] granted_mem;
  wire [7:0] recent;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_granted
      assign granted_llc[s] = grant[2*s];
      assign granted_mem[s] = grant[2*s+1];
    end
  endgenerate

  assign recent = granted_llc | granted_mem;

  // ELIGIBLE SLICES
  // Eligibility is registered, from the counts and grants of the cycle
  // before, to take it off the matching path.
  reg  [23:0] pending_llc;             // requested and not granted, 3 bits per slice
  reg  [23:0] pending_mem;
  reg  [7:0]  waiting_llc;             // pending_llc is not zero
  reg  [7:0]  waiting_mem;
  reg  [3:0]  credit_llc;              // free output queue lines
  reg  [3:0]  credit_mem;
  reg         room_llc;                // credit_llc is not zero
  reg         room_mem;
  reg  [7:0]  last_mem;                // the slice's last grant was for memory
  reg  [7:0]  eligible_llc;
  reg  [7:0]  eligible_mem;

  // ORDER OF THE SLICES
  // Each port keeps a least-recently-granted order as a matrix: ahead[8i+j]
  // is set when slice i goes before slice j. Only the bits with i < j are
  // stored, the others are their complements. A pick is then a slice with no
  // eligible slice ahead of it, and the next candidate one with exactly one,
  // both a few gates deep.
  wire [63:0] ahead_llc;
  wire [63:0] ahead_mem;
  wire [7:0]  first_llc;
  wire [7:0]  first_mem;
  wire [7:0]  second_llc;
  wire [7:0]  second_mem;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_order_row
      assign ahead_llc[8*i+i] = 1'b0;
      assign ahead_mem[8*i+i] = 1'b0;

      for (j = i + 1; j < 8; j = j + 1) begin : g_order_column
        reg order_llc;
        reg order_mem;

        assign ahead_llc[8*i+j] = order_llc;
        assign ahead_llc[8*j+i] = ~order_llc;
        assign ahead_mem[8*i+j] = order_mem;
        assign ahead_mem[8*j+i] = ~order_mem;

        // A granted slice goes behind every other. The order follows the
        // grant register one cycle late, which changes no choice, since a
        // slice just granted is not eligible in that cycle.
        always @(posedge clk) begin
          if (!rst_n) begin
            order_llc <= 1'b1;
            order_mem <= 1'b1;
          end else begin
            if (granted_llc[i] | granted_llc[j])
              order_llc <= granted_llc[j];
            if (granted_mem[i] | granted_mem[j])
              order_mem <= granted_mem[j];
          end
        end
      end
    end

    for (i = 0; i < 8; i = i + 1) begin : g_pick
      wire [7:0] before_llc;
      wire [7:0] before_mem;
      reg        twice_llc;
      reg        twice_mem;
      integer    k;
      integer    m;

      for (j = 0; j < 8; j = j + 1) begin : g_before
        assign before_llc[j] = eligible_llc[j] & ahead_llc[8*j+i];
        assign before_mem[j] = eligible_mem[j] & ahead_mem[8*j+i];
      end

      always @(*) begin
        twice_llc = 1'b0;
        twice_mem = 1'b0;
        for (k = 0; k < 8; k = k + 1)
          for (m = k + 1; m < 8; m = m + 1) begin
            twice_llc = twice_llc | (before_llc[k] & before_llc[m]);
            twice_mem = twice_mem | (before_mem[k] & before_mem[m]);
          end
      end

      assign first_llc[i] = eligible_llc[i] & ~(|before_llc);
      assign first_mem[i] = eligible_mem[i] & ~(|before_mem);
      assign second_llc[i] = eligible_llc[i] & (|before_llc) & ~twice_llc;
      assign second_mem[i] = eligible_mem[i] & (|before_mem) & ~twice_mem;
    end
  endgenerate

  // MATCHING
  // When both ports pick one slice, it goes to the port that did not have it
  // last time and the other port takes its next candidate. If only the winner
  // has another candidate, the two swap, so that neither lane idles while a
  // legal grant exists.
  wire       clash;
  wire       llc_wins;
  reg  [7:0] grant_llc;
  reg  [7:0] grant_mem;

  assign clash = |(first_llc & first_mem);
  assign llc_wins = |(first_llc & last_mem);

  always @(*) begin
    grant_llc = first_llc;
    grant_mem = first_mem;
    if (clash) begin
      if (llc_wins) begin
        if (second_mem != 8'h00) begin
          grant_mem = second_mem;
        end else if (second_llc != 8'h00) begin
          grant_llc = second_llc;
        end else begin
          grant_mem = 8'h00;
        end
      end else begin
        if (second_llc != 8'h00) begin
          grant_llc = second_llc;
        end else if (second_mem != 8'h00) begin
          grant_mem = second_mem;
        end else begin
          grant_llc = 8'h00;
        end
      end
    end
  end

  // WHETHER EACH PORT GRANTS
  // A port with a candidate goes without only when both ports have the same
  // single candidate and the other port wins it. This is known long before
  // the matching settles and steps the credit counts.
  wire single_llc;
  wire single_mem;
  wire lone_clash;
  wire grants_llc;
  wire grants_mem;

  assign single_llc = (eligible_llc & (eligible_llc - 8'h01)) == 8'h00;
  assign single_mem = (eligible_mem & (eligible_mem - 8'h01)) == 8'h00;
  assign lone_clash = single_llc & single_mem & (eligible_llc == eligible_mem);
  assign grants_llc = (|eligible_llc) & ~(lone_clash & ~(|(eligible_llc & last_mem)));
  assign grants_mem = (|eligible_mem) & ~(lone_clash & (|(eligible_mem & last_mem)));

  // PENDING COUNTS
  // Counts are stepped by the grant register, one cycle after the grant. A
  // slice just granted is not eligible in that cycle, so no choice sees the
  // late count.
  wire [15:0] grant_next;
  wire [7:0]  waiting_llc_next;
  wire [7:0]  waiting_mem_next;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_count
      wire [2:0] pending_llc_next;
      wire [2:0] pending_mem_next;

      assign pending_llc_next = pending_llc[3*s +: 3] + {2'b00, request[2*s]} - {2'b00, granted_llc[s]};
      assign pending_mem_next = pending_mem[3*s +: 3] + {2'b00, request[2*s+1]} - {2'b00, granted_mem[s]};
      assign waiting_llc_next[s] = pending_llc_next != 3'd0;
      assign waiting_mem_next[s] = pending_mem_next != 3'd0;
      assign grant_next[2*s] = grant_llc[s];
      assign grant_next[2*s+1] = grant_mem[s];

      always @(posedge clk) begin
        if (!rst_n) begin
          pending_llc[3*s +: 3] <= 3'd0;
          pending_mem[3*s +: 3] <= 3'd0;
          waiting_llc[s] <= 1'b0;
          waiting_mem[s] <= 1'b0;
          last_mem[s] <= 1'b0;
        end else begin
          pending_llc[3*s +: 3] <= pending_llc_next;
          pending_mem[3*s +: 3] <= pending_mem_next;
          waiting_llc[s] <= waiting_llc_next[s];
          waiting_mem[s] <= waiting_mem_next[s];
          if (recent[s])
            last_mem[s] <= granted_mem[s];
        end
      end

      always @(posedge clk)
        if (rst_n && checks_armed) begin
          assert (!(request[2*s] && !granted_llc[s] && pending_llc[3*s +: 3] == 3'd7));
          assert (!(request[2*s+1] && !granted_mem[s] && pending_mem[3*s +: 3] == 3'd7));
          assert (!(granted_llc[s] && pending_llc[3*s +: 3] == 3'd0));
          assert (!(granted_mem[s] && pending_mem[3*s +: 3] == 3'd0));
          assert (!(grant_llc[s] && grant_mem[s]));
          assert (!((grant_llc[s] || grant_mem[s]) && recent[s]));
        end
    end
  endgenerate

  // CREDITS
  wire [3:0] credit_llc_same;
  wire [3:0] credit_llc_less;
  wire [3:0] credit_mem_same;
  wire [3:0] credit_mem_less;
  wire       room_llc_next;
  wire       room_mem_next;

  assign credit_llc_same = credit_llc + {3'b000, accept_llc};
  assign credit_llc_less = credit_llc_same - 4'd1;
  assign credit_mem_same = credit_mem + {3'b000, accept_mem};
  assign credit_mem_less = credit_mem_same - 4'd1;
  assign room_llc_next = grants_llc ? (credit_llc_less != 4'd0) : (credit_llc_same != 4'd0);
  assign room_mem_next = grants_mem ? (credit_mem_less != 4'd0) : (credit_mem_same != 4'd0);

  localparam [3:0] QUEUE_FULL = QUEUE_LINES;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant <= 16'h0000;
      credit_llc <= QUEUE_FULL;
      credit_mem <= QUEUE_FULL;
      room_llc <= 1'b1;
      room_mem <= 1'b1;
      eligible_llc <= 8'h00;
      eligible_mem <= 8'h00;
    end else begin
      grant <= grant_next;
      credit_llc <= grants_llc ? credit_llc_less : credit_llc_same;
      credit_mem <= grants_mem ? credit_mem_less : credit_mem_same;
      room_llc <= room_llc_next;
      room_mem <= room_mem_next;
      eligible_llc <= waiting_llc_next & ~(grant_llc | grant_mem) & {8{room_llc_next}};
      eligible_mem <= waiting_mem_next & ~(grant_llc | grant_mem) & {8{room_mem_next}};
    end
  end

  // LANE ARRIVAL
  // The granted line reaches its output queue GRANT_TO_LANE cycles after the
  // grant register, so the queue writes on this delay line, not on the lane.
  reg [4*GRANT_TO_LANE-1:0] flight_llc;
  reg [4*GRANT_TO_LANE-1:0] flight_mem;

  always @(posedge clk) begin
    if (!rst_n) begin
      flight_llc <= {(4*GRANT_TO_LANE){1'b0}};
      flight_mem <= {(4*GRANT_TO_LANE){1'b0}};
    end else begin
      flight_llc <= {flight_llc[4*GRANT_TO_LANE-5:0], |granted_llc, encode(granted_llc[7:1])};
      flight_mem <= {flight_mem[4*GRANT_TO_LANE-5:0], |granted_mem, encode(granted_mem[7:1])};
    end
  end

  assign arrive_llc = flight_llc[4*GRANT_TO_LANE-1];
  assign arrive_llc_slice = flight_llc[4*GRANT_TO_LANE-2 -: 3];
  assign arrive_mem = flight_mem[4*GRANT_TO_LANE-1];
  assign arrive_mem_slice = flight_mem[4*GRANT_TO_LANE-2 -: 3];

  // CHECKS
  always @(posedge clk)
    if (rst_n && checks_armed) begin
      assert ((grant_llc & (grant_llc - 8'h01)) == 8'h00);
      assert ((grant_mem & (grant_mem - 8'h01)) == 8'h00);
      assert ((first_llc & (first_llc - 8'h01)) == 8'h00);
      assert ((second_llc & (second_llc - 8'h01)) == 8'h00);
      assert ((|eligible_llc) == (|first_llc));
      assert ((eligible_llc & (eligible_llc - 8'h01)) == 8'h00 || (|second_llc));
      assert ((|grant_llc) == grants_llc);
      assert ((|grant_mem) == grants_mem);
      assert ((credit_llc != 4'd0) == room_llc);
      assert ((credit_mem != 4'd0) == room_mem);
      assert ((pending_llc != 24'd0) == (waiting_llc != 8'h00));
      assert (eligible_llc == (waiting_llc & ~recent & {8{room_llc}}));
      assert (eligible_mem == (waiting_mem & ~recent & {8{room_mem}}));
      assert (!(accept_llc && credit_llc == QUEUE_FULL));
      assert (!(accept_mem && credit_mem == QUEUE_FULL));
    end

endmodule
