// Slice per-tag state

module slice_tag_state #(
  parameter int TAGS = 128
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  alloc_valid,
  input  logic [1:0]            alloc_way,
  input  logic [4:0]            alloc_set,
  input  logic [7:0]            alloc_source,
  input  logic                  alloc_blocked,
  input  logic [3:0]            alloc_tail_ways,
  input  logic [1:0]            alloc_predecessor,
  input  logic                  alloc_direct,

  input  logic [TAGS-1:0]       free_tags,
  input  logic [TAGS-1:0]       retry_tags,
  input  logic [TAGS-1:0]       wake_tags,
  input  logic                  woken_generation,
  input  logic [TAGS-1:0]       hit_tags,
  input  logic [TAGS-1:0]       stage_tags,
  input  logic [TAGS-1:0]       send_tags,

  output logic [TAGS-1:0]       ready_tags,
  output logic [TAGS-1:0]       in_flight_tags,
  output logic [TAGS-1:0]       occupied_tags,
  output logic [TAGS-1:0]       tail_tags,
  output logic [TAGS-1:0]       snoop_wait_tags,
  output logic [TAGS-1:0][7:0]  source,
  output logic [TAGS-1:0][1:0]  attempt,
  output logic [TAGS-1:0]       generation
);

  localparam logic [2:0] STATE_FREE      = 3'd0;
  localparam logic [2:0] STATE_BLOCKED   = 3'd1;
  localparam logic [2:0] STATE_READY     = 3'd2;
  localparam logic [2:0] STATE_STAGED    = 3'd3;
  localparam logic [2:0] STATE_IN_FLIGHT = 3'd4;
  localparam logic [2:0] STATE_BACKOFF   = 3'd5;

  logic [TAGS-1:0][2:0]  state;
  logic [TAGS-1:0][1:0]  predecessor;
  logic [TAGS-1:0]       tail;
  logic [TAGS-1:0]       snoop_wait;

  logic [TAGS-1:0]       alloc_tags;
  logic [TAGS-1:0]       tail_clear_tags;
  logic [TAGS-1:0]       blocked_tags;
  logic [TAGS-1:0]       backoff_tags;
  logic [TAGS-1:0]       woken_tags;
  logic [TAGS-1:0]       release_tags;
  logic [TAGS-1:0]       snoop_retry_tags;
  logic [TAGS-1:0]       to_ready_tags;
  logic [2:0]            alloc_state;
  logic [TAGS-1:0][2:0]  event_state;

  // Decode the allocation and the tail it takes over
  // The tail is cleared from the per-way match, not the encoded predecessor,
  // to keep the encoder off this late path.
  always_comb begin
    alloc_tags = '0;
    tail_clear_tags = '0;
    alloc_tags[{alloc_way, alloc_set}] = alloc_valid;
    for (int way = 0; way < 4; way++) begin
      tail_clear_tags[{2'(way), alloc_set}] = alloc_valid & alloc_tail_ways[way];
    end
  end

  // Choose the new write's state
  // The same-line compare ends late in the cycle, so only alloc_blocked comes
  // from it.
  always_comb begin
    if (alloc_blocked)
      alloc_state = STATE_BLOCKED;
    else if (alloc_direct)
      alloc_state = STATE_STAGED;
    else
      alloc_state = STATE_READY;
  end

  // Decode the state of every tag
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      blocked_tags[tag] = state[tag] == STATE_BLOCKED;
      ready_tags[tag] = state[tag] == STATE_READY;
      in_flight_tags[tag] = state[tag] == STATE_IN_FLIGHT;
      backoff_tags[tag] = state[tag] == STATE_BACKOFF;
    end
  end

  // Export the occupied tags and line tails
  // Readers take out the tag freed in this cycle themselves.
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      occupied_tags[tag] = state[tag] != STATE_FREE;
    end
  end

  assign tail_tags = occupied_tags & tail;
  assign snoop_wait_tags = snoop_wait;

  // Release the blocked write whose predecessor is freed in this cycle
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      release_tags[tag] = blocked_tags[tag] & free_tags[{predecessor[tag], 5'(tag)}];
    end
  end

  // Send a retried write again at once when a snoop waits for it
  // The snoop-wait bit may be set in this very cycle, so the hit is included.
  assign snoop_retry_tags = retry_tags & (snoop_wait | hit_tags);

  // Wake a write in backoff with the same generation
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      woken_tags[tag] = wake_tags[tag] & backoff_tags[tag] & (generation[tag] == woken_generation);
    end
  end

  assign to_ready_tags = release_tags | woken_tags | (hit_tags & backoff_tags) | snoop_retry_tags;

  // Find each tag's next state without allocation
  // The events are exclusive on one tag because each needs its own state,
  // except a snoop hit, which combines with a retry above.
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (free_tags[tag])
        event_state[tag] = STATE_FREE;
      else if (to_ready_tags[tag])
        event_state[tag] = STATE_READY;
      else if (retry_tags[tag])
        event_state[tag] = STATE_BACKOFF;
      else if (stage_tags[tag])
        event_state[tag] = STATE_STAGED;
      else if (send_tags[tag])
        event_state[tag] = STATE_IN_FLIGHT;
      else
        event_state[tag] = state[tag];
    end
  end

  // Update the state of every tag, allocation last
  always_ff @(posedge core_clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (!rst_n)
        state[tag] <= STATE_FREE;
      else if (alloc_tags[tag])
        state[tag] <= alloc_state;
      else
        state[tag] <= event_state[tag];
    end
  end

  // Update the per-tag fields
  // Allocation writes every field, so these flops need no reset.
  always_ff @(posedge core_clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (alloc_tags[tag]) begin
        source[tag] <= alloc_source;
        predecessor[tag] <= alloc_predecessor;
        attempt[tag] <= 2'd0;
        generation[tag] <= 1'b0;
        snoop_wait[tag] <= 1'b0;
        tail[tag] <= 1'b1;
      end else begin
        if (retry_tags[tag] & (attempt[tag] != 2'd3))
          attempt[tag] <= attempt[tag] + 2'd1;
        if (retry_tags[tag])
          generation[tag] <= ~generation[tag];
        if (hit_tags[tag])
          snoop_wait[tag] <= 1'b1;
        if (tail_clear_tags[tag])
          tail[tag] <= 1'b0;
      end
    end
  end

endmodule
