// Data array sequencing: victim read and new line write at set * 8 + way.
module iwc_slice_datapath (
  input  wire         clk_core,
  input  wire         rst_core_n,

  input  wire         decision_valid,
  input  wire         decision_flush,
  input  wire         decision_victim,
  input  wire [4:0]   decision_set,
  input  wire [2:0]   decision_way,

  output wire         release_line,
  input  wire [511:0] release_data,
  output wire [511:0] victim_data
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

  // WRITE STAGE

  reg       write_valid;
  reg [7:0] write_index;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      write_valid <= 1'b0;
    else
      write_valid <= decision_valid & ~decision_flush;
  end

  always @(posedge clk_core) begin
    write_index <= {decision_set, decision_way};
  end

  assign release_line = write_valid;

  // ARRAY CONTROL

  // Reads fall two edges and writes three edges after a tag read, and the tag pipeline dispatches at most every
  // second cycle, so a read and a write never meet in one cycle.
  wire       read_victim = decision_victim;
  wire       enable = read_victim | write_valid;
  wire [7:0] index = write_valid ? write_index : {decision_set, decision_way};

  iwc_data_ram u_data_ram_0 (
    .clk        (clk_core),
    .enable     (enable),
    .write      (write_valid),
    .address    (index),
    .write_data (release_data[127:0]),
    .read_data  (victim_data[127:0])
  );

  iwc_data_ram u_data_ram_1 (
    .clk        (clk_core),
    .enable     (enable),
    .write      (write_valid),
    .address    (index),
    .write_data (release_data[255:128]),
    .read_data  (victim_data[255:128])
  );

  iwc_data_ram u_data_ram_2 (
    .clk        (clk_core),
    .enable     (enable),
    .write      (write_valid),
    .address    (index),
    .write_data (release_data[383:256]),
    .read_data  (victim_data[383:256])
  );

  iwc_data_ram u_data_ram_3 (
    .clk        (clk_core),
    .enable     (enable),
    .write      (write_valid),
    .address    (index),
    .write_data (release_data[511:384]),
    .read_data  (victim_data[511:384])
  );

  // CHECKS

  always @(posedge clk_core) begin
    if (rst_core_n && checks_armed) begin
      assert (!(read_victim && write_valid))
        else $error("data arrays: victim read and line write in one cycle");
    end
  end

endmodule
