// Two-stage synchronizer

module pwt_sync #(
  parameter int WIDTH = 1
) (
  input  logic              clk,
  input  logic [WIDTH-1:0]  async_in,
  output logic [WIDTH-1:0]  sync_out
);

  logic [WIDTH-1:0] stage_one;
  logic [WIDTH-1:0] stage_two;

  // Resample twice in the receiving domain
  always_ff @(posedge clk) begin
    stage_one <= async_in;
    stage_two <= stage_one;
  end

  assign sync_out = stage_two;

endmodule
