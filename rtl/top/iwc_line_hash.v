// Slice number of a line address.
module iwc_line_hash (
  input  wire [39:0] addr,
  output reg  [2:0]  slice
);

  wire [41:0] padded;
  integer group;

  assign padded = {2'b00, addr};

  // XOR OF THE 3-BIT GROUPS
  always @(*) begin
    slice = 3'b000;
    for (group = 0; group < 14; group = group + 1)
      slice = slice ^ padded[3*group +: 3];
  end

endmodule
