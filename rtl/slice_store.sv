// Slice intake and same-line compare

module slice_store #(
  parameter int TAGS = 128
) (
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic              wr_valid,
  input  logic              wr_last,
  input  logic [1:0]        wr_way,
  input  logic [4:0]        wr_set,
  input  logic [32:0]       wr_address,
  input  logic [7:0]        wr_source,
  input  logic [255:0]      wr_data,
  input  logic [31:0]       wr_byte_enable,

  input  logic [3:0][32:0]  address_data,
  input  logic [TAGS-1:0]   tail_tags,
  input  logic [TAGS-1:0]   in_flight_tags,
  input  logic              acknowledge_valid,
  input  logic [1:0]        acknowledge_way,
  input  logic [4:0]        acknowledge_set,

  output logic              beat0_valid,
  output logic              beat1_valid,
  output logic [1:0]        beat0_way,
  output logic [4:0]        beat0_set,
  output logic [32:0]       beat0_address,
  output logic [255:0]      beat_data,
  output logic [31:0]       beat_byte_enable,
  output logic [63:0]       line_byte_enable,

  output logic              alloc_valid,
  output logic [1:0]        alloc_way,
  output logic [4:0]        alloc_set,
  output logic [7:0]        alloc_source,
  output logic              alloc_blocked,
  output logic [3:0]        alloc_tail_ways,
  output logic [1:0]        alloc_predecessor
);

  logic         intake_valid;
  logic         intake_last;
  logic [1:0]   intake_way;
  logic [4:0]   intake_set;
  logic [32:0]  intake_address;
  logic [7:0]   intake_source;
  logic [255:0] intake_data;
  logic [31:0]  intake_byte_enable;

  logic [32:0]  alloc_address;
  logic [31:0]  alloc_byte_enable;
  logic [3:0]   freed_ways;
  logic [3:0]   same_line;

  // Register the intake beat
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      intake_last <= 1'b0;
    end else begin
      intake_valid <= wr_valid;
      intake_last <= wr_last;
    end
  end

  always_ff @(posedge core_clk) begin
    intake_way <= wr_way;
    intake_set <= wr_set;
    intake_address <= wr_address;
    intake_source <= wr_source;
    intake_data <= wr_data;
    intake_byte_enable <= wr_byte_enable;
  end

  // Take beat 1 only right after a beat 0
  // Beat 1 is written at beat 0's tag, so a stray beat 1 must not write.
  assign beat0_valid = intake_valid & ~intake_last;
  assign beat1_valid = intake_valid & intake_last & alloc_valid;
  assign beat0_way = intake_way;
  assign beat0_set = intake_set;
  assign beat0_address = intake_address;
  assign beat_data = intake_data;
  assign beat_byte_enable = intake_byte_enable;

  // Hold the line fields from beat 0 for the compare cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      alloc_valid <= 1'b0;
    else
      alloc_valid <= beat0_valid;
  end

  always_ff @(posedge core_clk) begin
    if (beat0_valid) begin
      alloc_way <= intake_way;
      alloc_set <= intake_set;
      alloc_address <= intake_address;
      alloc_source <= intake_source;
      alloc_byte_enable <= intake_byte_enable;
    end
  end

  assign line_byte_enable = {intake_byte_enable, alloc_byte_enable};

  // Find the way that an acknowledge frees in this cycle
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      freed_ways[way] = acknowledge_valid
                      & (acknowledge_way == 2'(way))
                      & (acknowledge_set == alloc_set)
                      & in_flight_tags[{2'(way), alloc_set}];
    end
  end

  // Compare the other three ways against the new line
  // A match counts only on the tail of the line, and never on a tail freed in
  // this cycle, so a write acknowledged now does not block the new one.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      same_line[way] = (2'(way) != alloc_way)
                     & (address_data[way] == alloc_address)
                     & tail_tags[{2'(way), alloc_set}]
                     & ~freed_ways[way];
    end
  end

  assign alloc_blocked = |same_line;
  assign alloc_tail_ways = same_line;

  // Encode the tail way as the predecessor
  always_comb begin
    alloc_predecessor = 2'd0;
    for (int way = 0; way < 4; way++) begin
      if (same_line[way])
        alloc_predecessor = 2'(way);
    end
  end

endmodule
