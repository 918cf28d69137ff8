// Flip-flop with inverted output, for local simulation of cells in the RTL.
module DFFHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output reg  QN
);

  always @(posedge CLK)
    QN <= ~D;

endmodule
