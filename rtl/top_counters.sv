// Status counters

module top_counters (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         answer_error,
  input  logic         offset_error,
  input  logic         beat_error,
  input  logic         line_accepted,
  input  logic         answer_counted,
  input  logic         release_counted,
  input  logic         snoop_accepted,

  output logic [15:0]  error_answer_count,
  output logic [15:0]  error_offset_count,
  output logic [15:0]  error_beat_count,
  output logic [15:0]  line_count,
  output logic [15:0]  retry_count,
  output logic [15:0]  snoop_count
);

  logic [15:0] retry_step;

  // Count a good retry as an answer that gave neither a release nor an error
  // Every answer leaves exactly one release, retry or error, and retries
  // absorbed by a waiting snoop give no retry event of their own.
  always_comb begin
    retry_step = {15'd0, answer_counted};
    if (release_counted) begin
      retry_step = retry_step - 16'd1;
    end
    if (answer_error) begin
      retry_step = retry_step - 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_answer_count <= 16'd0;
      error_offset_count <= 16'd0;
      error_beat_count <= 16'd0;
      line_count <= 16'd0;
      retry_count <= 16'd0;
      snoop_count <= 16'd0;
    end else begin
      if (answer_error && (error_answer_count != 16'hffff)) begin
        error_answer_count <= error_answer_count + 16'd1;
      end
      if (offset_error && (error_offset_count != 16'hffff)) begin
        error_offset_count <= error_offset_count + 16'd1;
      end
      if (beat_error && (error_beat_count != 16'hffff)) begin
        error_beat_count <= error_beat_count + 16'd1;
      end
      if (line_accepted) begin
        line_count <= line_count + 16'd1;
      end
      retry_count <= retry_count + retry_step;
      if (snoop_accepted) begin
        snoop_count <= snoop_count + 16'd1;
      end
    end
  end

endmodule
