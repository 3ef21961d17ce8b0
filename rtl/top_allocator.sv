// Tag allocator and intake broadcast

module top_allocator (
  input  logic          core_clk,
  input  logic          rst_n,

  input  logic          head_valid,
  input  logic [1:0]    head_slice,
  input  logic [4:0]    head_set,
  input  logic [32:0]   head_address,
  input  logic [7:0]    head_source,
  input  logic [63:0]   head_byte_enable,
  input  logic [255:0]  head_first_data,
  input  logic [255:0]  head_second_data,
  input  logic [1:0]    upcoming_slice,
  input  logic [4:0]    upcoming_set,
  output logic          head_pop,
  output logic          head_pop_next,

  input  logic          clear_valid,
  input  logic [8:0]    clear_tag,

  output logic [3:0]    wr_valid,
  output logic          wr_last,
  output logic [1:0]    wr_way,
  output logic [4:0]    wr_set,
  output logic [32:0]   wr_address,
  output logic [7:0]    wr_source,
  output logic [255:0]  wr_data,
  output logic [31:0]   wr_byte_enable
);

  logic [511:0]          busy;
  logic                  second_pending;

  logic [3:0]            set_busy;
  logic [3:0]            upcoming_busy;
  logic [1:0]            free_way;
  logic                  allocate;

  // Keep the busy ways of the head line's set in a register
  // The copy is refreshed every cycle for the line at the head next cycle,
  // with this cycle's allocation and completion applied, so the allocation
  // never waits for the 128-way busy map read.
  always_comb begin
    upcoming_busy = busy[{upcoming_slice, upcoming_set, 2'd0} +: 4];
    if (allocate && (upcoming_slice == head_slice) && (upcoming_set == head_set)) begin
      upcoming_busy[free_way] = 1'b1;
    end
    if (clear_valid && (upcoming_slice == clear_tag[8:7]) && (upcoming_set == clear_tag[4:0])) begin
      upcoming_busy[clear_tag[6:5]] = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      set_busy <= 4'hf;
    end else begin
      set_busy <= upcoming_busy;
    end
  end

  // Take the lowest free way of the line's set
  always_comb begin
    free_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (!set_busy[way]) begin
        free_way = 2'(way);
      end
    end
  end

  // Start a line when the bus is free and the set has a free way
  // A line whose set is full waits here and holds back the lines behind it.
  assign allocate = head_valid & ~second_pending & ~(&set_busy);
  assign head_pop_next = allocate;
  assign head_pop = second_pending;

  // Mark the tag at allocation and free it at its completion
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      if (allocate) begin
        busy[{head_slice, head_set, free_way}] <= 1'b1;
      end
      if (clear_valid) begin
        busy[{clear_tag[8:7], clear_tag[4:0], clear_tag[6:5]}] <= 1'b0;
      end
    end
  end

  // Send beat 0 and then beat 1 on the shared bus
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      wr_valid <= 4'd0;
    end else begin
      second_pending <= allocate;
      for (int slice = 0; slice < 4; slice++) begin
        wr_valid[slice] <= (allocate & (head_slice == 2'(slice))) | (second_pending & wr_valid[slice]);
      end
    end
  end

  // Load the bus every cycle and let wr_valid mark the beats
  always_ff @(posedge core_clk) begin
    wr_last <= second_pending;
    if (second_pending) begin
      wr_data <= head_second_data;
      wr_byte_enable <= head_byte_enable[63:32];
    end else begin
      wr_way <= free_way;
      wr_set <= head_set;
      wr_address <= head_address;
      wr_source <= head_source;
      wr_data <= head_first_data;
      wr_byte_enable <= head_byte_enable[31:0];
    end
  end

endmodule
