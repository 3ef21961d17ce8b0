// Class queue register file model

module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input rclk;
  input wclk;
  input ren_in;
  input wen_in;
  input [6:0] raddr_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  output reg [63:0] rdata_out;

  reg [63:0] memory [0:127];

  // Write the masked bits only
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read one cycle later
  // A read of the word written in the same cycle returns the old contents.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
