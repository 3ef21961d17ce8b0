// Fabric intake buffer

module top_intake (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          configured,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_last,
  input  logic [255:0]  in_data,
  input  logic [63:0]   in_byte_enable,
  input  logic [45:0]   in_address,
  input  logic [7:0]    in_source,

  output logic          head_valid,
  output logic [1:0]    head_slice,
  output logic [4:0]    head_set,
  output logic [32:0]   head_address,
  output logic [7:0]    head_source,
  output logic [63:0]   head_byte_enable,
  output logic [255:0]  head_first_data,
  output logic [255:0]  head_second_data,
  output logic [1:0]    upcoming_slice,
  output logic [4:0]    upcoming_set,
  input  logic          head_pop,
  input  logic          head_pop_next,

  output logic          offset_error,
  output logic          beat_error,
  output logic          line_accepted
);

  logic               beat_valid;
  logic               beat_last;
  logic [255:0]       beat_data;
  logic [63:0]        beat_byte_enable;
  logic [45:0]        beat_address;
  logic [7:0]         beat_source;

  logic [1:0]         line_complete;
  logic               line_open;
  logic               write_index;
  logic               read_index;
  logic [1:0][1:0]    line_slice;
  logic [1:0][4:0]    line_set;
  logic [1:0][32:0]   line_address;
  logic [1:0][7:0]    line_source;
  logic [1:0][63:0]   line_byte_enable;
  logic [1:0][255:0]  line_first_data;
  logic [1:0][255:0]  line_second_data;

  logic               accept;
  logic               first_beat;
  logic               second_beat;
  logic [1:0]         line_complete_next;
  logic               line_open_next;
  logic [2:0]         beats_held_next;

  // Capture every beat at the port
  assign accept = in_valid & in_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_last <= in_last;
    beat_data <= in_data;
    beat_byte_enable <= in_byte_enable;
    beat_address <= in_address;
    beat_source <= in_source;
  end

  // Pair the beats by in_last
  // A first beat goes into the open line, replacing a first beat held there.
  // A second beat completes the open line, or is dropped when none is open.
  assign first_beat = beat_valid & ~beat_last;
  assign second_beat = beat_valid & beat_last;

  assign offset_error = first_beat & (beat_address[5:0] != 6'd0);
  assign beat_error = (first_beat & line_open) | (second_beat & ~line_open);
  assign line_accepted = second_beat & line_open;

  always_comb begin
    line_complete_next = line_complete;
    if (head_pop) begin
      line_complete_next[read_index] = 1'b0;
    end
    if (line_accepted) begin
      line_complete_next[write_index] = 1'b1;
    end
  end

  assign line_open_next = first_beat | (line_open & ~second_beat);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      line_complete <= 2'd0;
      line_open <= 1'b0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      line_complete <= line_complete_next;
      line_open <= line_open_next;
      if (line_accepted) begin
        write_index <= ~write_index;
      end
      if (head_pop) begin
        read_index <= ~read_index;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int line = 0; line < 2; line++) begin
      if (first_beat && (write_index == 1'(line))) begin
        line_slice[line] <= beat_address[7:6];
        line_set[line] <= beat_address[12:8];
        line_address[line] <= beat_address[45:13];
        line_source[line] <= beat_source;
        line_byte_enable[line] <= beat_byte_enable;
        line_first_data[line] <= beat_data;
      end
      if (second_beat && (write_index == 1'(line))) begin
        line_second_data[line] <= beat_data;
      end
    end
  end

  // Offer the next beat only where the worst case still fits
  // Count beat places held after this cycle: two per complete line, one for
  // the open line and one for the beat taken now. The line sent next cycle
  // gives its two places back in time for a beat taken then.
  assign beats_held_next = {line_complete_next[0] & line_complete_next[1],
                            line_complete_next[0] ^ line_complete_next[1], 1'b0}
                         + {2'd0, line_open_next}
                         + {2'd0, accept}
                         - {1'b0, head_pop_next, 1'b0};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= configured & (beats_held_next <= 3'd3);
    end
  end

  // Present the oldest complete line
  assign head_valid = line_complete[read_index];
  assign head_slice = line_slice[read_index];
  assign head_set = line_set[read_index];
  assign head_address = line_address[read_index];
  assign head_source = line_source[read_index];
  assign head_byte_enable = line_byte_enable[read_index];
  assign head_first_data = line_first_data[read_index];
  assign head_second_data = line_second_data[read_index];

  // Name the set of the line at the head next cycle
  assign upcoming_slice = line_slice[read_index ^ head_pop];
  assign upcoming_set = line_set[read_index ^ head_pop];

endmodule
