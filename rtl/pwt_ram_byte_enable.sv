// Byte-enable memory

module pwt_ram_byte_enable (
  input   logic           core_clk,
  input   logic           chip_enable,
  input   logic           write_enable,
  input   logic [6:0]     address,
  input   logic [63:0]    write_data,
  output  logic [63:0]    read_data
);

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (core_clk),
    .ce_in   (chip_enable)
  );

endmodule
