// Behavioural model of the 256x128 single-port SRAM macro.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];
  integer word;

  // An access with an unknown enable or write address may have written any word.
  wire unknown_write = ((ce_in !== 1'b0) && (ce_in !== 1'b1))
                     || ((ce_in === 1'b1) && (we_in !== 1'b0) && (we_in !== 1'b1))
                     || ((ce_in === 1'b1) && (we_in === 1'b1) && (^addr_in === 1'bx));

  always @(posedge clk) begin
    if (unknown_write) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
