// Two-flop synchronizer for one level signal.
module iwc_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  // The kit's flops have only an inverted output, so the stages are chained
  // QN to D and the second QN restores the polarity. Written as cells because
  // synthesis would otherwise put an inverter between the stages.
  wire first_stage_n;

  DFFHQNx1_ASAP7_75t_R u_first_stage (
    .CLK (clk),
    .D   (data_in),
    .QN  (first_stage_n)
  );

  DFFHQNx1_ASAP7_75t_R u_second_stage (
    .CLK (clk),
    .D   (first_stage_n),
    .QN  (data_out)
  );

endmodule
