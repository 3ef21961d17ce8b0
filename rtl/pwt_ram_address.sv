// Address memory

module pwt_ram_address (
  input   logic           core_clk,
  input   logic           chip_enable,
  input   logic           write_enable,
  input   logic [4:0]     address,
  input   logic [45:0]    write_data,
  output  logic [45:0]    read_data
);

  fakeram_32x46 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (core_clk),
    .ce_in   (chip_enable)
  );

endmodule
