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

  logic        answer_error_q;
  logic        offset_error_q;
  logic        beat_error_q;
  logic        line_accepted_q;
  logic        answer_counted_q;
  logic        release_counted_q;
  logic        snoop_accepted_q;
  logic [15:0] retry_step;

  // Register the event strobes, which arrive late from the ports and units
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      answer_error_q <= 1'b0;
      offset_error_q <= 1'b0;
      beat_error_q <= 1'b0;
      line_accepted_q <= 1'b0;
      answer_counted_q <= 1'b0;
      release_counted_q <= 1'b0;
      snoop_accepted_q <= 1'b0;
    end else begin
      answer_error_q <= answer_error;
      offset_error_q <= offset_error;
      beat_error_q <= beat_error;
      line_accepted_q <= line_accepted;
      answer_counted_q <= answer_counted;
      release_counted_q <= release_counted;
      snoop_accepted_q <= snoop_accepted;
    end
  end

  // Count a good retry as an answer that gave neither a release nor an error
  // Every answer leaves exactly one release, retry or error, and retries
  // absorbed by a waiting snoop give no retry event of their own.
  always_comb begin
    retry_step = {15'd0, answer_counted_q};
    if (release_counted_q) begin
      retry_step = retry_step - 16'd1;
    end
    if (answer_error_q) begin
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
      if (answer_error_q && (error_answer_count != 16'hffff)) begin
        error_answer_count <= error_answer_count + 16'd1;
      end
      if (offset_error_q && (error_offset_count != 16'hffff)) begin
        error_offset_count <= error_offset_count + 16'd1;
      end
      if (beat_error_q && (error_beat_count != 16'hffff)) begin
        error_beat_count <= error_beat_count + 16'd1;
      end
      if (line_accepted_q) begin
        line_count <= line_count + 16'd1;
      end
      retry_count <= retry_count + retry_step;
      if (snoop_accepted_q) begin
        snoop_count <= snoop_count + 16'd1;
      end
    end
  end

endmodule
