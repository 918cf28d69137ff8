// Behavioural model of the 32x46 single-port SRAM macro.
module fakeram_32x46 (
  output reg  [45:0] rd_out,
  input  wire [4:0]  addr_in,
  input  wire        we_in,
  input  wire [45:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [45:0] memory [0:31];
  integer word;

  // An access with an unknown enable or write address may have written any word.
  wire unknown_write = ((ce_in !== 1'b0) && (ce_in !== 1'b1))
                     || ((ce_in === 1'b1) && (we_in !== 1'b0) && (we_in !== 1'b1))
                     || ((ce_in === 1'b1) && (we_in === 1'b1) && (^addr_in === 1'bx));

  always @(posedge clk) begin
    if (unknown_write) begin
      for (word = 0; word < 32; word = word + 1)
        memory[word] <= {46{1'bx}};
      rd_out <= {46{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {46{1'bx}};
    end
  end

  // ACCESS COUNTS
  // The testbench reads them through its package, keyed by instance path.
  string path;

  initial begin
    path = $sformatf("%m");
    iwc_ram_access_pkg::enrol(path);
  end

  always @(posedge clk)
    if (ce_in === 1'b1)
      iwc_ram_access_pkg::count(path, we_in === 1'b1, addr_in);

endmodule
