// Tag array of one way, 32 sets of 46 bits.
module iwc_tag_ram (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [4:0]  address,
  input  wire [45:0] write_data,
  output wire [45:0] read_data
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
