// Clock gate cell for local simulation only.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // The enable is taken at the falling edge, which is the value that the
  // cell's latch holds at the next rising edge when the enable has settled.
  reg enable_held;

  always @(negedge CLK)
    enable_held <= ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule
