// Byte-enable memory model

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [6:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] memory [0:127];

  // Write the whole word
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // Read one cycle later
  // rd_out holds its value in idle and write cycles. The slice never uses
  // rd_out after a write, so the macro's own write-cycle output does not matter.
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
