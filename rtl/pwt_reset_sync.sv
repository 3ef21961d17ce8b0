// Reset synchronizer

module pwt_reset_sync (
  input  logic  clk,
  input  logic  rst_n_in,
  input  logic  test_mode,
  output logic  rst_n_out
);

  logic stage_one;
  logic stage_two;

  // Assert at once and release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= 1'b1;
      stage_two <= stage_one;
    end
  end

  // Bypass the stages in test mode so that the tester owns the reset
  assign rst_n_out = test_mode ? rst_n_in : stage_two;

endmodule
