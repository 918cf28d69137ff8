// Decision latency of lone lines at every slice, from both inbound channels.
`timescale 1ns/1ps

module iwc_latency_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real REG_PERIOD = 10.0;
  localparam integer TIMEOUT = 64;        // cycles to wait for one decision

  integer bound = 8;                      // the specification's limit in cycles

  // DUT PORTS

  reg          clk_core = 1'b0;
  reg          clk_reg = 1'b0;
  reg          rst_core_n = 1'b0;
  reg          rst_reg_n = 1'b0;
  reg          in0_valid = 1'b0;
  wire         in0_ready;
  reg  [39:0]  in0_addr = '0;
  reg  [511:0] in0_data = '0;
  reg  [10:0]  in0_sig = '0;
  reg          in1_valid = 1'b0;
  wire         in1_ready;
  reg  [39:0]  in1_addr = '0;
  reg  [511:0] in1_data = '0;
  reg  [10:0]  in1_sig = '0;
  wire         llc_valid;
  wire [39:0]  llc_addr;
  wire [511:0] llc_data;
  wire [10:0]  llc_sig;
  wire         mem_valid;
  wire [39:0]  mem_addr;
  wire [511:0] mem_data;
  wire         fb_ready;
  wire         reg_ack;
  wire         reg_err;
  wire [31:0]  reg_rdata;
  wire [8:0]   scan_out;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  iwc_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .in0_valid  (in0_valid),
    .in0_ready  (in0_ready),
    .in0_addr   (in0_addr),
    .in0_data   (in0_data),
    .in0_sig    (in0_sig),
    .in1_valid  (in1_valid),
    .in1_ready  (in1_ready),
    .in1_addr   (in1_addr),
    .in1_data   (in1_data),
    .in1_sig    (in1_sig),
    .llc_valid  (llc_valid),
    .llc_ready  (1'b1),
    .llc_addr   (llc_addr),
    .llc_data   (llc_data),
    .llc_sig    (llc_sig),
    .mem_valid  (mem_valid),
    .mem_ready  (1'b1),
    .mem_addr   (mem_addr),
    .mem_data   (mem_data),
    .fb_valid   (1'b0),
    .fb_ready   (fb_ready),
    .fb_data    (64'd0),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // DECISION TAPS
  // A flush operation also loads the decision register, so only line decisions count.

  wire [7:0]  decision;
  wire [36:0] decision_addr [0:7];

  assign decision[0] = dut.u_slice_0.u_tagpipe.decision_valid & ~dut.u_slice_0.u_tagpipe.decision_flush;
  assign decision[1] = dut.u_slice_1.u_tagpipe.decision_valid & ~dut.u_slice_1.u_tagpipe.decision_flush;
  assign decision[2] = dut.u_slice_2.u_tagpipe.decision_valid & ~dut.u_slice_2.u_tagpipe.decision_flush;
  assign decision[3] = dut.u_slice_3.u_tagpipe.decision_valid & ~dut.u_slice_3.u_tagpipe.decision_flush;
  assign decision[4] = dut.u_slice_4.u_tagpipe.decision_valid & ~dut.u_slice_4.u_tagpipe.decision_flush;
  assign decision[5] = dut.u_slice_5.u_tagpipe.decision_valid & ~dut.u_slice_5.u_tagpipe.decision_flush;
  assign decision[6] = dut.u_slice_6.u_tagpipe.decision_valid & ~dut.u_slice_6.u_tagpipe.decision_flush;
  assign decision[7] = dut.u_slice_7.u_tagpipe.decision_valid & ~dut.u_slice_7.u_tagpipe.decision_flush;

  assign decision_addr[0] = dut.u_slice_0.u_tagpipe.decision_addr;
  assign decision_addr[1] = dut.u_slice_1.u_tagpipe.decision_addr;
  assign decision_addr[2] = dut.u_slice_2.u_tagpipe.decision_addr;
  assign decision_addr[3] = dut.u_slice_3.u_tagpipe.decision_addr;
  assign decision_addr[4] = dut.u_slice_4.u_tagpipe.decision_addr;
  assign decision_addr[5] = dut.u_slice_5.u_tagpipe.decision_addr;
  assign decision_addr[6] = dut.u_slice_6.u_tagpipe.decision_addr;
  assign decision_addr[7] = dut.u_slice_7.u_tagpipe.decision_addr;

  // EDGE CHECKER
  // Edges are numbered at the clock. A flop read at an edge still shows what
  // the previous edge loaded, so a decision seen at edge e was loaded at e-1.

  integer      edge_number = 0;
  integer      handshake_edge = -1;
  integer      decision_edge = -1;
  integer      other_decisions = 0;
  reg          pending = 1'b0;
  reg  [2:0]   pending_slice = 3'd0;
  reg  [36:0]  pending_line = '0;

  always @(posedge clk_core) begin : watch
    integer k;

    edge_number <= edge_number + 1;

    if ((in0_valid && in0_ready) || (in1_valid && in1_ready))
      handshake_edge <= edge_number;

    for (k = 0; k < 8; k = k + 1)
      if (decision[k] === 1'b1) begin
        if (pending && decision_edge < 0 && k == pending_slice && decision_addr[k] == pending_line)
          decision_edge <= edge_number - 1;
        else
          other_decisions <= other_decisions + 1;
      end
  end

  // ADDRESSES

  function automatic [2:0] slice_of(input [39:0] addr);
    integer group;
    reg [41:0] padded;
    begin
      padded = {2'b00, addr};
      slice_of = 3'd0;
      for (group = 0; group < 14; group = group + 1)
        slice_of = slice_of ^ padded[3*group +: 3];
    end
  endfunction

  // Each line gets a fresh tag and set, with the low bits chosen to hash to its slice.
  function automatic [39:0] line_address(input integer slice, input integer line);
    reg [39:0] addr;
    begin
      addr = {21'h0a5c3, 16'(line * 37 + 11), 3'b000};
      addr[2:0] = slice_of(addr) ^ slice[2:0];
      line_address = addr;
    end
  endfunction

  // ONE LINE

  integer latency [0:1][0:7];
  integer failures = 0;
  integer line_count = 0;

  task automatic send_line(input integer channel, input integer slice);
    reg [39:0] addr;
    integer    wait_cycles;
    begin
      addr = line_address(slice, line_count);
      line_count = line_count + 1;

      @(negedge clk_core);
      pending_slice = slice[2:0];
      pending_line = addr[39:3];
      pending = 1'b1;
      decision_edge = -1;
      handshake_edge = -1;
      if (channel == 0) begin
        in0_addr = addr;
        in0_data = {16{addr[31:0]}};
        in0_sig = 11'(slice * 8 + channel);
        in0_valid = 1'b1;
      end else begin
        in1_addr = addr;
        in1_data = {16{addr[31:0]}};
        in1_sig = 11'(slice * 8 + channel);
        in1_valid = 1'b1;
      end

      wait_cycles = 0;
      while (handshake_edge < 0 && wait_cycles < TIMEOUT) begin
        @(negedge clk_core);
        wait_cycles = wait_cycles + 1;
      end
      in0_valid = 1'b0;
      in1_valid = 1'b0;

      wait_cycles = 0;
      while (decision_edge < 0 && wait_cycles < TIMEOUT) begin
        @(negedge clk_core);
        wait_cycles = wait_cycles + 1;
      end
      pending = 1'b0;

      if (handshake_edge < 0) begin
        latency[channel][slice] = -1;
        failures = failures + 1;
        $error("slice %0d channel %0d: no handshake within %0d cycles", slice, channel, TIMEOUT);
      end else if (decision_edge < 0) begin
        latency[channel][slice] = -1;
        failures = failures + 1;
        $error("slice %0d channel %0d: no decision within %0d cycles of the handshake", slice, channel, TIMEOUT);
      end else begin
        latency[channel][slice] = decision_edge - handshake_edge;
      end

      // Let the line finish its data write before the next one comes.
      repeat (16) @(negedge clk_core);
    end
  endtask

  // SEQUENCE

  integer channel;
  integer slice;
  integer worst;

  initial begin
    if ($value$plusargs("latency_bound=%d", bound))
      $display("latency bound set to %0d cycles", bound);

    // Reset
    repeat (4) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // Init sweep
    fork
      begin
        wait (in0_ready === 1'b1 && in1_ready === 1'b1);
      end
      begin
        repeat (1000) @(posedge clk_core);
        $fatal(1, "inbound readys still low 1000 cycles after reset");
      end
    join_any
    disable fork;
    repeat (4) @(negedge clk_core);

    // Lone lines
    for (channel = 0; channel < 2; channel = channel + 1)
      for (slice = 0; slice < 8; slice = slice + 1)
        send_line(channel, slice);

    // Table
    worst = 0;
    for (slice = 0; slice < 8; slice = slice + 1)
      for (channel = 0; channel < 2; channel = channel + 1) begin
        $display("LATENCY slice=%0d channel=%0d cycles=%0d", slice, channel, latency[channel][slice]);
        if (latency[channel][slice] > worst)
          worst = latency[channel][slice];
        if (latency[channel][slice] > bound) begin
          failures = failures + 1;
          $error("slice %0d channel %0d: decision %0d cycles after the handshake, above %0d",
                 slice, channel, latency[channel][slice], bound);
        end
      end

    if (other_decisions != 0) begin
      failures = failures + 1;
      $error("%0d decisions that belong to no line sent", other_decisions);
    end

    $display("FIGURE decision_latency_max %0d", worst);
    if (failures != 0)
      $fatal(1, "decision latency: %0d failures", failures);
    $display("decision latency: %0d lines within %0d cycles", 2 * 8, bound);
    $finish;
  end

endmodule
