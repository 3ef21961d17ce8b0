// Reset synchronizer

module pwt_reset_sync #(
  // Rising edges of clk from the release of rst_n_in to the release of
  // rst_n_out: 2, or 1 where the logic must take a transfer in the first cycle
  // that begins with rst_n_in high
  parameter int Stages = 2
) (
  input  logic  clk,
  input  logic  rst_n_in,
  input  logic  test_mode,
  output logic  rst_n_out
);

  logic stage_one;
  logic stage_last;

  // Assert at once and release after Stages edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_one <= 1'b0;
    end else begin
      stage_one <= 1'b1;
    end
  end

  if (Stages == 1) begin : gen_one_stage
    assign stage_last = stage_one;
  end else begin : gen_two_stages
    logic stage_two;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage_two <= 1'b0;
      end else begin
        stage_two <= stage_one;
      end
    end

    assign stage_last = stage_two;
  end

  // Bypass the stages in test mode so that the tester owns the reset
  assign rst_n_out = test_mode ? rst_n_in : stage_last;

endmodule
