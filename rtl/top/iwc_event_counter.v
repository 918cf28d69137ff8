// Wrapping 32-bit event counter that steps by 0, 1 or 2.
module iwc_event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  step,
  output reg  [31:0] count
);

  // LOOK-AHEAD CARRIES
  // The count is kept in bytes with carries taken from the lower bytes in
  // parallel, so that no carry ripples through all 32 bits.
  wire [3:1] carry;

  assign carry[1] = (&count[7:1]) & (count[0] ? (|step) : step[1]);
  assign carry[2] = carry[1] & (&count[15:8]);
  assign carry[3] = carry[2] & (&count[23:16]);

  // BYTES
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else begin
      count[7:0] <= count[7:0] + {6'd0, step};
      count[15:8] <= count[15:8] + {7'd0, carry[1]};
      count[23:16] <= count[23:16] + {7'd0, carry[2]};
      count[31:24] <= count[31:24] + {7'd0, carry[3]};
    end
  end

endmodule
