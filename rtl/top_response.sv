// Host response routing

module top_response (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        rsp_valid,
  input  logic [8:0]  rsp_tag,
  input  logic        rsp_retry,

  output logic [3:0]  slice_rsp_valid,
  output logic        slice_rsp_retry,
  output logic [1:0]  slice_rsp_way,
  output logic [4:0]  slice_rsp_set,

  input  logic [3:0]  answer_error,

  output logic        answer_counted,
  output logic        answer_error_counted
);

  // The slice gives its release, retry or error two cycles after the answer
  // reaches its pins, and the strip register adds one. Counting the answer
  // that much later keeps the retry count from running ahead in traffic.
  localparam int AnswerDelay = 3;

  logic [AnswerDelay-1:0] answer_delay;
  logic [3:0]             capture_error;

  // Route the answer to the slice of tag bits [8:7]
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_rsp_valid <= 4'd0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_rsp_valid[slice] <= rsp_valid & (rsp_tag[8:7] == 2'(slice));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    slice_rsp_retry <= rsp_retry;
    slice_rsp_way <= rsp_tag[6:5];
    slice_rsp_set <= rsp_tag[4:0];
  end

  // Line the answer up with its outcome and capture the errors
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      answer_delay <= '0;
      capture_error <= 4'd0;
    end else begin
      answer_delay <= {answer_delay[AnswerDelay-2:0], |slice_rsp_valid};
      capture_error <= answer_error;
    end
  end

  assign answer_counted = answer_delay[AnswerDelay-1];
  assign answer_error_counted = |capture_error;

endmodule
