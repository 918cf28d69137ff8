// Behavioural model of the 128x64 register file macro with one read and one masked write port.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] memory [0:127];
  integer word;

  // A write mask bit of 1 writes that bit.
  wire unknown_write = ((wen_in !== 1'b0) && (wen_in !== 1'b1))
                     || ((wen_in === 1'b1) && (^waddr_in === 1'bx));

  // Write port
  always @(posedge wclk) begin
    if (unknown_write) begin
      for (word = 0; word < 128; word = word + 1)
        memory[word] <= {64{1'bx}};
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, old data at a write to the same row
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
