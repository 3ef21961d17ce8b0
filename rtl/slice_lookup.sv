// Slice snoop lookup

module slice_lookup #(
  parameter int TAGS = 128
) (
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic              snp_valid,
  input  logic [3:0]        snp_entry,
  input  logic [4:0]        snp_set,
  input  logic [32:0]       snp_address,

  output logic              snoop_pending,
  output logic [4:0]        snoop_set,
  input  logic              snoop_read,
  input  logic [3:0][32:0]  address_data,

  input  logic [TAGS-1:0]   occupied_tags,
  input  logic [TAGS-1:0]   in_flight_tags,
  input  logic              acknowledge_valid,
  input  logic [1:0]        acknowledge_way,
  input  logic [4:0]        acknowledge_set,
  output logic [TAGS-1:0]   hit_tags,
  output logic              hit_valid,
  output logic [4:0]        hit_set,
  output logic [3:0]        hit_mask,
  output logic [TAGS-1:0]   reissue_order,

  output logic              snp_result_valid,
  output logic [3:0]        snp_result_entry,
  output logic [3:0]        snp_result_hit
);

  localparam int QUEUE_DEPTH = 16;

  logic         request_valid;
  logic [3:0]   request_entry;
  logic [4:0]   request_set;
  logic [32:0]  request_address;

  logic [QUEUE_DEPTH-1:0][3:0]   queue_entry;
  logic [QUEUE_DEPTH-1:0][4:0]   queue_set;
  logic [QUEUE_DEPTH-1:0][32:0]  queue_address;
  logic [3:0]   queue_head;
  logic [3:0]   queue_tail;
  logic [4:0]   queue_count;
  logic         queue_empty;
  logic         queue_filled;
  logic         queue_push;
  logic         queue_pop;

  logic [3:0]   snoop_entry;
  logic [32:0]  snoop_address;

  logic         lookup_valid;
  logic [3:0]   lookup_entry;
  logic [4:0]   lookup_set;
  logic [32:0]  lookup_address;
  logic [3:0]   lookup_freed;
  logic [3:0]   lookup_hit;

  logic [3:0]   hit_entry;
  logic [3:0]   hit_freed;
  logic [3:0]   hit_ways;

  // Register the snoop
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= snp_valid;
  end

  always_ff @(posedge core_clk) begin
    request_entry <= snp_entry;
    request_set <= snp_set;
    request_address <= snp_address;
  end

  // Take the queue head, or the new snoop when the queue is empty
  // The queue cannot overflow because the top holds at most 16 snoops.
  assign queue_empty = ~queue_filled;
  assign snoop_pending = request_valid | ~queue_empty;
  assign snoop_entry = queue_empty ? request_entry : queue_entry[queue_head];
  assign snoop_set = queue_empty ? request_set : queue_set[queue_head];
  assign snoop_address = queue_empty ? request_address : queue_address[queue_head];

  assign queue_push = request_valid & ~(queue_empty & snoop_read);
  assign queue_pop = snoop_read & ~queue_empty;

  // Queue the snoops that wait for an address read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      queue_filled <= 1'b0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 4'd1;
      if (queue_pop)
        queue_head <= queue_head + 4'd1;
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count + 5'd1;
        queue_filled <= 1'b1;
      end else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count - 5'd1;
        queue_filled <= queue_count != 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= request_entry;
      queue_set[queue_tail] <= request_set;
      queue_address[queue_tail] <= request_address;
    end
  end

  // Follow the snoop into the compare cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= snoop_read;
  end

  always_ff @(posedge core_clk) begin
    if (snoop_read) begin
      lookup_entry <= snoop_entry;
      lookup_set <= snoop_set;
      lookup_address <= snoop_address;
    end
  end

  // Find the way that an acknowledge frees in the compare cycle
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      lookup_freed[way] = acknowledge_valid
                        & (acknowledge_way == 2'(way))
                        & (acknowledge_set == lookup_set)
                        & in_flight_tags[{2'(way), lookup_set}];
    end
  end

  // Compare all four ways against the snoop on the post-free state
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      lookup_hit[way] = (address_data[way] == lookup_address)
                      & occupied_tags[{2'(way), lookup_set}]
                      & ~lookup_freed[way];
    end
  end

  // Register the hit mask straight after the compare
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_entry <= 4'd0;
      hit_set <= 5'd0;
      hit_mask <= 4'd0;
    end else begin
      hit_valid <= lookup_valid;
      if (lookup_valid) begin
        hit_entry <= lookup_entry;
        hit_set <= lookup_set;
        hit_mask <= lookup_hit;
      end
    end
  end

  // Drop every way freed since the compare
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      hit_freed[way] = acknowledge_valid
                     & (acknowledge_way == 2'(way))
                     & (acknowledge_set == hit_set)
                     & in_flight_tags[{2'(way), hit_set}];
      hit_ways[way] = hit_valid & hit_mask[way] & ~hit_freed[way];
    end
  end

  // Decode the hit ways for snoop wait and promotion
  // A way freed in this cycle may stay in, because the free takes precedence
  // at the tag and allocation clears the snoop-wait bit.
  always_comb begin
    hit_tags = '0;
    for (int way = 0; way < 4; way++) begin
      hit_tags[{2'(way), hit_set}] = hit_valid & hit_mask[way];
    end
  end

  // Mark writes to reissue with the ordering flag
  // Held at 0. A protocol change will set it here for a write retried three
  // times that a snoop then hits.
  assign reissue_order = '0;

  // Register the snoop result
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snp_result_valid <= 1'b0;
      snp_result_entry <= 4'd0;
      snp_result_hit <= 4'd0;
    end else begin
      snp_result_valid <= hit_valid;
      if (hit_valid) begin
        snp_result_entry <= hit_entry;
        snp_result_hit <= hit_ways;
      end
    end
  end

endmodule
