// Line data memory model

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] memory [0:255];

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
