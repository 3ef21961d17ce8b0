// Slice answers and wakes

module slice_response #(
  parameter int TAGS = 128
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  rsp_valid,
  input  logic                  rsp_retry,
  input  logic [1:0]            rsp_way,
  input  logic [4:0]            rsp_set,
  input  logic                  wake_valid,
  input  logic [1:0]            wake_way,
  input  logic [4:0]            wake_set,
  input  logic                  wake_generation,

  input  logic [TAGS-1:0]       in_flight_tags,
  input  logic [TAGS-1:0]       snoop_wait_tags,
  input  logic                  hit_valid,
  input  logic [4:0]            hit_set,
  input  logic [3:0]            hit_mask,
  input  logic [TAGS-1:0][7:0]  source,
  input  logic [TAGS-1:0][1:0]  attempt,
  input  logic [TAGS-1:0]       generation,

  output logic [TAGS-1:0]       free_tags,
  output logic                  acknowledge_valid,
  output logic [1:0]            acknowledge_way,
  output logic [4:0]            acknowledge_set,
  output logic [TAGS-1:0]       retry_tags,
  output logic [TAGS-1:0]       wake_tags,
  output logic                  woken_generation,

  output logic                  release_valid,
  output logic [1:0]            release_way,
  output logic [4:0]            release_set,
  output logic [7:0]            release_source,
  output logic                  retry_valid,
  output logic [1:0]            retry_way,
  output logic [4:0]            retry_set,
  output logic [1:0]            retry_attempt,
  output logic                  retry_generation,
  output logic                  answer_error
);

  logic         answer_valid;
  logic         answer_acknowledge;
  logic         answer_retry;
  logic [1:0]   answer_way;
  logic [4:0]   answer_set;
  logic         wake_pending;
  logic [1:0]   wake_pending_way;
  logic [4:0]   wake_pending_set;
  logic         wake_pending_generation;

  logic [6:0]   answer_tag;
  logic [TAGS-1:0] answer_tags;
  logic         answer_in_flight;
  logic         answer_snoop_wait;
  logic [6:0]   wake_tag;

  // Register the answer and the wake
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_acknowledge <= 1'b0;
      wake_pending <= 1'b0;
    end else begin
      answer_valid <= rsp_valid;
      answer_acknowledge <= rsp_valid & ~rsp_retry;
      wake_pending <= wake_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    answer_retry <= rsp_retry;
    answer_way <= rsp_way;
    answer_set <= rsp_set;
    wake_pending_way <= wake_way;
    wake_pending_set <= wake_set;
    wake_pending_generation <= wake_generation;
  end

  // Check that the answered tag is in flight
  assign answer_tag = {answer_way, answer_set};
  assign answer_in_flight = answer_valid & in_flight_tags[answer_tag];
  assign answer_snoop_wait = snoop_wait_tags[answer_tag]
                           | (hit_valid & hit_mask[answer_way] & (hit_set == answer_set));

  // Report the acknowledge for the post-free compares
  // Each compare checks in-flight at its own tags, off the wide multiplexer
  // above.
  assign acknowledge_valid = answer_acknowledge;
  assign acknowledge_way = answer_way;
  assign acknowledge_set = answer_set;

  // Decode the answer to the freed or retried tag
  // Each tag checks its own in-flight state, to keep the wide multiplexer off
  // the state update.
  always_comb begin
    answer_tags = '0;
    answer_tags[answer_tag] = answer_valid;
  end

  assign free_tags = answer_tags & in_flight_tags & {TAGS{~answer_retry}};
  assign retry_tags = answer_tags & in_flight_tags & {TAGS{answer_retry}};

  // Decode the wake
  // The tag state checks backoff and generation at each tag, which avoids a
  // wide multiplexer here.
  assign wake_tag = {wake_pending_way, wake_pending_set};
  assign woken_generation = wake_pending_generation;

  always_comb begin
    wake_tags = '0;
    wake_tags[wake_tag] = wake_pending;
  end

  // Register the release, retry and error outputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_way <= 2'd0;
      release_set <= 5'd0;
      release_source <= 8'd0;
      retry_valid <= 1'b0;
      retry_way <= 2'd0;
      retry_set <= 5'd0;
      retry_attempt <= 2'd0;
      retry_generation <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      release_valid <= answer_in_flight & ~answer_retry;
      retry_valid <= answer_in_flight & answer_retry & ~answer_snoop_wait;
      answer_error <= answer_valid & ~in_flight_tags[answer_tag];
      if (answer_valid) begin
        release_way <= answer_way;
        release_set <= answer_set;
        release_source <= source[answer_tag];
        retry_way <= answer_way;
        retry_set <= answer_set;
        retry_attempt <= attempt[answer_tag];
        retry_generation <= ~generation[answer_tag];
      end
    end
  end

endmodule
