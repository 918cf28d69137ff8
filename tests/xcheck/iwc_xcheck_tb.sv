// Four-state reset check: no control output of the top or of a slice is unknown after reset.
`timescale 1ns/1ps

module iwc_xcheck_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real REG_PERIOD = 10.0;
  localparam integer RUN_CYCLES = 300;    // core cycles checked after reset
  localparam integer RESET_EDGES = 4;     // clk_reg edges with both resets low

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
  reg          fb_valid = 1'b0;
  wire         fb_ready;
  reg  [63:0]  fb_data = '0;
  reg          reg_req = 1'b0;
  wire         reg_ack;
  wire         reg_err;
  reg          reg_write = 1'b0;
  reg  [7:0]   reg_addr = '0;
  reg  [31:0]  reg_wdata = '0;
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
    .fb_valid   (fb_valid),
    .fb_ready   (fb_ready),
    .fb_data    (fb_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // SLICE TAPS

  wire [7:0]  slice_ib_credit = {dut.u_slice_7.ib_credit, dut.u_slice_6.ib_credit,
                                 dut.u_slice_5.ib_credit, dut.u_slice_4.ib_credit,
                                 dut.u_slice_3.ib_credit, dut.u_slice_2.ib_credit,
                                 dut.u_slice_1.ib_credit, dut.u_slice_0.ib_credit};
  wire [15:0] slice_ob_req = {dut.u_slice_7.ob_req, dut.u_slice_6.ob_req,
                              dut.u_slice_5.ob_req, dut.u_slice_4.ob_req,
                              dut.u_slice_3.ob_req, dut.u_slice_2.ob_req,
                              dut.u_slice_1.ob_req, dut.u_slice_0.ob_req};
  wire [7:0]  slice_ob_valid = {dut.u_slice_7.ob_valid, dut.u_slice_6.ob_valid,
                                dut.u_slice_5.ob_valid, dut.u_slice_4.ob_valid,
                                dut.u_slice_3.ob_valid, dut.u_slice_2.ob_valid,
                                dut.u_slice_1.ob_valid, dut.u_slice_0.ob_valid};
  wire [7:0]  slice_fb_credit = {dut.u_slice_7.fb_credit, dut.u_slice_6.fb_credit,
                                 dut.u_slice_5.fb_credit, dut.u_slice_4.fb_credit,
                                 dut.u_slice_3.fb_credit, dut.u_slice_2.fb_credit,
                                 dut.u_slice_1.fb_credit, dut.u_slice_0.fb_credit};
  wire [7:0]  slice_init_busy = {dut.u_slice_7.st_init_busy, dut.u_slice_6.st_init_busy,
                                 dut.u_slice_5.st_init_busy, dut.u_slice_4.st_init_busy,
                                 dut.u_slice_3.st_init_busy, dut.u_slice_2.st_init_busy,
                                 dut.u_slice_1.st_init_busy, dut.u_slice_0.st_init_busy};
  wire [7:0]  slice_flush_done = {dut.u_slice_7.st_flush_done, dut.u_slice_6.st_flush_done,
                                  dut.u_slice_5.st_flush_done, dut.u_slice_4.st_flush_done,
                                  dut.u_slice_3.st_flush_done, dut.u_slice_2.st_flush_done,
                                  dut.u_slice_1.st_flush_done, dut.u_slice_0.st_flush_done};

  // Outbound beat fields of each slice, which only need to be known with ob_valid.
  wire [305:0] slice_ob_beat [0:7];

  assign slice_ob_beat[0] = {dut.u_slice_0.ob_beat, dut.u_slice_0.ob_port, dut.u_slice_0.ob_sig,
                             dut.u_slice_0.ob_addr, dut.u_slice_0.ob_data};
  assign slice_ob_beat[1] = {dut.u_slice_1.ob_beat, dut.u_slice_1.ob_port, dut.u_slice_1.ob_sig,
                             dut.u_slice_1.ob_addr, dut.u_slice_1.ob_data};
  assign slice_ob_beat[2] = {dut.u_slice_2.ob_beat, dut.u_slice_2.ob_port, dut.u_slice_2.ob_sig,
                             dut.u_slice_2.ob_addr, dut.u_slice_2.ob_data};
  assign slice_ob_beat[3] = {dut.u_slice_3.ob_beat, dut.u_slice_3.ob_port, dut.u_slice_3.ob_sig,
                             dut.u_slice_3.ob_addr, dut.u_slice_3.ob_data};
  assign slice_ob_beat[4] = {dut.u_slice_4.ob_beat, dut.u_slice_4.ob_port, dut.u_slice_4.ob_sig,
                             dut.u_slice_4.ob_addr, dut.u_slice_4.ob_data};
  assign slice_ob_beat[5] = {dut.u_slice_5.ob_beat, dut.u_slice_5.ob_port, dut.u_slice_5.ob_sig,
                             dut.u_slice_5.ob_addr, dut.u_slice_5.ob_data};
  assign slice_ob_beat[6] = {dut.u_slice_6.ob_beat, dut.u_slice_6.ob_port, dut.u_slice_6.ob_sig,
                             dut.u_slice_6.ob_addr, dut.u_slice_6.ob_data};
  assign slice_ob_beat[7] = {dut.u_slice_7.ob_beat, dut.u_slice_7.ob_port, dut.u_slice_7.ob_sig,
                             dut.u_slice_7.ob_addr, dut.u_slice_7.ob_data};

  // CHECKER
  // Outputs are sampled mid-cycle on clk_core, which is finer than clk_reg.
  // Each signal is reported at its first unknown cycle only.

  reg          checking = 1'b0;
  integer      cycle = 0;
  integer      unknown_cycles = 0;
  integer      checked_cycles = 0;
  bit          reported [string];

  task automatic expect_known(input string name, input bit unknown);
    if (unknown) begin
      unknown_cycles = unknown_cycles + 1;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("%s is unknown at cycle %0d after reset", name, cycle);
      end
    end
  endtask

  always @(negedge clk_core) begin : sample
    integer k;

    if (checking) begin
      checked_cycles = checked_cycles + 1;

      // Top control outputs
      expect_known("in0_ready", $isunknown(in0_ready));
      expect_known("in1_ready", $isunknown(in1_ready));
      expect_known("llc_valid", $isunknown(llc_valid));
      expect_known("mem_valid", $isunknown(mem_valid));
      expect_known("fb_ready", $isunknown(fb_ready));
      expect_known("reg_ack", $isunknown(reg_ack));
      expect_known("reg_err", $isunknown(reg_err));
      expect_known("scan_out", $isunknown(scan_out));

      // Top data outputs, known while their valid is 1
      if (llc_valid === 1'b1)
        expect_known("llc_addr, llc_data or llc_sig", $isunknown({llc_addr, llc_data, llc_sig}));
      if (mem_valid === 1'b1)
        expect_known("mem_addr or mem_data", $isunknown({mem_addr, mem_data}));
      if (reg_ack === 1'b1)
        expect_known("reg_rdata", $isunknown(reg_rdata));

      // Slice control outputs
      for (k = 0; k < 8; k = k + 1) begin
        expect_known($sformatf("u_slice_%0d.ib_credit", k), $isunknown(slice_ib_credit[k]));
        expect_known($sformatf("u_slice_%0d.ob_req", k), $isunknown(slice_ob_req[2*k +: 2]));
        expect_known($sformatf("u_slice_%0d.ob_valid", k), $isunknown(slice_ob_valid[k]));
        expect_known($sformatf("u_slice_%0d.fb_credit", k), $isunknown(slice_fb_credit[k]));
        expect_known($sformatf("u_slice_%0d.st_init_busy", k), $isunknown(slice_init_busy[k]));
        expect_known($sformatf("u_slice_%0d.st_flush_done", k), $isunknown(slice_flush_done[k]));
        if (slice_ob_valid[k] === 1'b1)
          expect_known($sformatf("u_slice_%0d.ob beat fields", k), $isunknown(slice_ob_beat[k]));
      end
    end
  end

  integer lines_in = 0;
  integer drains = 0;
  integer records = 0;
  integer register_reads = 0;

  always @(posedge clk_core)
    if (checking) begin
      cycle <= cycle + 1;
      lines_in <= lines_in + (in0_valid & in0_ready) + (in1_valid & in1_ready);
      drains <= drains + (llc_valid === 1'b1) + (mem_valid === 1'b1);
      records <= records + (fb_valid & fb_ready);
    end

  // START STATE
  // Without an unknown start the check would prove nothing, so the run must
  // begin with flops and macro words at X.

  initial begin
    @(negedge clk_core);
    if (!$isunknown(dut.u_port_in0.in_ready) || !$isunknown(dut.u_reg_port.reg_ack)
        || !$isunknown(dut.u_slice_3.u_tagpipe.decision_valid)
        || !$isunknown(dut.u_slice_3.u_tagpipe.u_tag_ram_0.u_macro.memory[0]))
      $fatal(1, "flops and macros did not start unknown, so this run is not a four-state check");
  end

  // TRAFFIC
  // Nine lines to one set of slice 5 evict a line to the LLC port, lines on
  // channel 1 go to other slices, and one feedback record trains a counter.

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

  function automatic [39:0] line_address(input integer slice, input integer tag, input integer set);
    reg [39:0] addr;
    begin
      addr = {32'(tag), 5'(set), 3'b000};
      addr[2:0] = slice_of(addr) ^ slice[2:0];
      line_address = addr;
    end
  endfunction

  task automatic send(input integer channel, input [39:0] addr);
    @(negedge clk_core);
    if (channel == 0) begin
      in0_addr = addr;
      in0_data = {16{addr[31:0]}};
      in0_sig = addr[10:0];
      in0_valid = 1'b1;
      do @(posedge clk_core); while (in0_ready !== 1'b1);
      @(negedge clk_core);
      in0_valid = 1'b0;
    end else begin
      in1_addr = addr;
      in1_data = {16{~addr[31:0]}};
      in1_sig = addr[10:0];
      in1_valid = 1'b1;
      do @(posedge clk_core); while (in1_ready !== 1'b1);
      @(negedge clk_core);
      in1_valid = 1'b0;
    end
  endtask

  task automatic register_read(input [7:0] addr);
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = addr;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    register_reads = register_reads + 1;
  endtask

  integer n;

  initial begin
    // Reset
    repeat (RESET_EDGES) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        // Register port, first during the init sweep, then after it
        register_read(8'h10);
        register_read(8'h00);
        register_read(8'h04);
        register_read(8'h20);
      end
      begin
        // Inbound lines once the sweep is done
        for (n = 0; n < 9; n = n + 1)
          send(0, line_address(5, 16 + n, 7));
        for (n = 0; n < 4; n = n + 1)
          send(1, line_address(n, 100 + n, n));
      end
      begin
        wait (fb_ready === 1'b1);
        @(negedge clk_core);
        fb_data = {12'd0, 1'b0, 11'h123, line_address(2, 5, 3)};
        fb_valid = 1'b1;
        do @(posedge clk_core); while (fb_ready !== 1'b1);
        @(negedge clk_core);
        fb_valid = 1'b0;
      end
    join_none

    wait (cycle >= RUN_CYCLES);
    checking = 1'b0;

    $display("checked %0d cycles after reset, %0d unknown samples on %0d signals",
             checked_cycles, unknown_cycles, reported.size());
    $display("traffic: %0d lines in, %0d drains, %0d feedback records, %0d register reads",
             lines_in, drains, records, register_reads);

    // Coverage of the run
    if (lines_in != 13 || drains == 0 || records != 1 || register_reads != 4)
      $error("the traffic did not complete within %0d cycles", RUN_CYCLES);
    if (unknown_cycles != 0)
      $fatal(1, "four-state reset check: %0d signals unknown after reset", reported.size());
    $display("four-state reset check: every control output known after reset");
    $finish;
  end

endmodule
