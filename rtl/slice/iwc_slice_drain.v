// Drain buffer, per-port send order and the outbound beat registers.
module iwc_slice_drain (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         scan_en,

  input  wire         dispatch,
  output wire         drain_free,
  output wire [2:0]   dispatch_drain,

  input  wire         decision_valid,
  input  wire         decision_victim,
  input  wire         decision_victim_port,
  input  wire [10:0]  decision_victim_sig,
  input  wire [2:0]   decision_drain,
  input  wire [3:0]   decision_slot,
  input  wire [511:0] victim_data,

  output reg  [1:0]   ob_req,
  input  wire [1:0]   ob_gnt,
  output reg          ob_valid,
  output reg          ob_beat,
  output reg          ob_port,
  output reg  [255:0] ob_data,
  output reg  [36:0]  ob_addr,
  output reg  [10:0]  ob_sig,
  input  wire [1:0]   ob_accept,

  output wire [3:0]   send_slot,
  input  wire [36:0]  send_addr,
  output wire [1:0]   accept_free,
  output wire [3:0]   accept_slot_llc,
  output wire [3:0]   accept_slot_mem,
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

  localparam LINES = 6;
  localparam ORDER = 12;                  // one place for every victim slot of the staging table

  function [LINES-1:0] lowest_one;
    input [LINES-1:0] bits;
    integer i;
    begin
      for (i = 0; i < LINES; i = i + 1)
        lowest_one[i] = bits[i] & ~|(bits & ((6'd1 << i) - 6'd1));
    end
  endfunction

  function [2:0] encode;
    input [LINES-1:0] one_hot;
    integer i;
    begin
      encode = 3'd0;
      for (i = 0; i < LINES; i = i + 1)
        encode = encode | (one_hot[i] ? i[2:0] : 3'd0);
    end
  endfunction

  // GRANT AND ACCEPT REGISTERS

  reg [1:0] grant;
  reg [1:0] accept;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      grant <= 2'b00;
      accept <= 2'b00;
    end else begin
      grant <= ob_gnt;
      accept <= ob_accept;
    end
  end

  // RESERVATION

  reg  [LINES-1:0] busy;                  // reserved at dispatch until the line's beat 1 has left
  wire [LINES-1:0] free_one_hot = lowest_one(~busy);

  assign drain_free = |(~busy);
  assign dispatch_drain = encode(free_one_hot);
  assign empty = ~|busy;

  // CAPTURE STAGE

  reg        capture_valid;
  reg [2:0]  capture_drain;
  reg [10:0] capture_sig;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= decision_victim;
  end

  always @(posedge clk_core) begin
    capture_drain <= decision_drain;
    capture_sig <= decision_victim_sig;
  end

  // BUFFER ENTRIES

  wire [LINES*512-1:0] entry_data;
  wire [LINES*11-1:0]  entry_sig;

  genvar e;
  generate
    for (e = 0; e < LINES; e = e + 1) begin : entry
      wire        entry_clk;
      reg [511:0] data;
      reg [10:0]  sig;

      iwc_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (capture_valid & (capture_drain == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= victim_data;
        sig <= capture_sig;
      end

      assign entry_data[e*512 +: 512] = data;
      assign entry_sig[e*11 +: 11] = sig;
    end
  endgenerate

  // PORT ORDER

  // Each port keeps its lines in request order as {drain entry, victim slot}. Lines from the send pointer on
  // wait for a grant, and lines from the accept pointer up to the send pointer wait for acceptance.
  wire [13:0] send_head;
  wire [7:0]  accept_head;
  wire [1:0]  push;

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : port
      reg [ORDER*7-1:0] order;
      reg [3:0]         write_pointer;
      reg [3:0]         send_pointer;
      reg [3:0]         accept_pointer;
      reg [3:0]         unsent;
      reg [3:0]         unaccepted;

      assign push[p] = decision_victim & (decision_victim_port == p);

      always @(posedge clk_core) begin
        if (!rst_core_n) begin
          write_pointer <= 4'd0;
          send_pointer <= 4'd0;
          accept_pointer <= 4'd0;
          unsent <= 4'd0;
          unaccepted <= 4'd0;
        end else begin
          if (push[p])
            write_pointer <= (write_pointer == ORDER - 1) ? 4'd0 : write_pointer + 4'd1;
          if (grant[p])
            send_pointer <= (send_pointer == ORDER - 1) ? 4'd0 : send_pointer + 4'd1;
          if (accept[p])
            accept_pointer <= (accept_pointer == ORDER - 1) ? 4'd0 : accept_pointer + 4'd1;
          unsent <= unsent + {3'd0, push[p]} - {3'd0, grant[p]};
          unaccepted <= unaccepted + {3'd0, grant[p]} - {3'd0, accept[p]};
        end
      end

      // Each place has its own enable. A write at a variable offset becomes a shift by a negative amount once
      // Yosys has elaborated it, and Verilator misreads that shift, so the mutant runs would test another design.
      always @(posedge clk_core) begin : order_write
        integer k;

        for (k = 0; k < ORDER; k = k + 1)
          if (push[p] && write_pointer == k[3:0])
            order[k*7 +: 7] <= {decision_drain, decision_slot};
      end

      reg [6:0] send_entry;
      reg [3:0] accept_entry;

      always @* begin : head_select
        integer k;

        send_entry = 7'd0;
        accept_entry = 4'd0;
        for (k = 0; k < ORDER; k = k + 1) begin
          send_entry = send_entry | (order[k*7 +: 7] & {7{send_pointer == k[3:0]}});
          accept_entry = accept_entry | (order[k*7 +: 4] & {4{accept_pointer == k[3:0]}});
        end
      end

      assign send_head[p*7 +: 7] = send_entry;
      assign accept_head[p*4 +: 4] = accept_entry;

      always @(posedge clk_core) begin
        if (rst_core_n && checks_armed) begin
          assert (!(grant[p] && unsent == 4'd0))
            else $error("drain: grant for a port with no line waiting");
          assert (!(accept[p] && unaccepted == 4'd0))
            else $error("drain: acceptance for a port with no line sent");
          assert (!(push[p] && unsent + unaccepted == ORDER))
            else $error("drain: port order overflow");
        end
      end
    end
  endgenerate

  // SEND

  wire       send_first = |grant;
  wire       send_port = grant[1];
  wire [6:0] granted = send_port ? send_head[13:7] : send_head[6:0];

  reg        second_beat;
  reg [2:0]  sending_drain;
  reg [3:0]  sending_slot;

  wire [2:0] out_drain = second_beat ? sending_drain : granted[6:4];

  assign send_slot = second_beat ? sending_slot : granted[3:0];

  wire [LINES-1:0] reserve = dispatch ? free_one_hot : {LINES{1'b0}};
  wire [LINES-1:0] unused = (decision_valid & ~decision_victim) ? (6'd1 << decision_drain) : {LINES{1'b0}};
  wire [LINES-1:0] sent = second_beat ? (6'd1 << sending_drain) : {LINES{1'b0}};

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= {LINES{1'b0}};
      second_beat <= 1'b0;
      ob_req <= 2'b00;
      ob_valid <= 1'b0;
      ob_beat <= 1'b0;
      ob_port <= 1'b0;
    end else begin
      busy <= (busy | reserve) & ~unused & ~sent;
      second_beat <= send_first;
      ob_req <= push;
      ob_valid <= send_first | second_beat;
      ob_beat <= second_beat;
      if (send_first)
        ob_port <= send_port;
    end
  end

  always @(posedge clk_core) begin
    if (send_first) begin
      sending_drain <= granted[6:4];
      sending_slot <= granted[3:0];
    end
  end

  // OUTBOUND BEAT REGISTER

  wire out_clk;

  iwc_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (send_first | second_beat),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  reg [255:0] out_data;
  reg [10:0]  out_sig;

  always @* begin : beat_select
    integer i;

    out_data = 256'd0;
    out_sig = 11'd0;
    for (i = 0; i < LINES; i = i + 1) begin
      out_data = out_data
               | (entry_data[i*512 +: 256] & {256{(out_drain == i[2:0]) & ~second_beat}})
               | (entry_data[i*512 + 256 +: 256] & {256{(out_drain == i[2:0]) & second_beat}});
      out_sig = out_sig | (entry_sig[i*11 +: 11] & {11{out_drain == i[2:0]}});
    end
  end

  always @(posedge out_clk) begin
    ob_data <= out_data;
    ob_addr <= send_addr;
    ob_sig <= out_sig;
  end

  // ACCEPTANCE

  assign accept_free = accept;
  assign accept_slot_llc = accept_head[3:0];
  assign accept_slot_mem = accept_head[7:4];

  // CHECKS

  always @(posedge clk_core) begin
    if (rst_core_n && checks_armed) begin
      assert (grant != 2'b11)
        else $error("drain: grant for both ports in one cycle");
      assert (!(send_first && second_beat))
        else $error("drain: second grant within two cycles");
      assert (!(send_first && capture_valid && capture_drain == granted[6:4]))
        else $error("drain: grant ahead of the victim data");
      assert (!(send_first && !busy[granted[6:4]]))
        else $error("drain: grant of a free buffer entry");
    end
  end

endmodule
