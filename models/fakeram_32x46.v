// Address memory model

module fakeram_32x46 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [45:0] rd_out;
  input [4:0] addr_in;
  input we_in;
  input [45:0] wd_in;
  input clk;
  input ce_in;

  reg [45:0] memory [0:31];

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
