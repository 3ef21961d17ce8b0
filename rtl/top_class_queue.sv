// Backoff class queue

module top_class_queue (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [23:0]  cycle_next,

  input  logic         push,
  input  logic [33:0]  push_entry,
  input  logic         push_due,
  input  logic         pop,

  output logic         full,
  output logic         nearly_full,
  output logic         head_valid,
  output logic         head_due,
  output logic [33:0]  head_entry
);

  logic [7:0]   count;
  logic [6:0]   read_pointer;
  logic [6:0]   write_pointer;
  logic         read_pending;

  logic [7:0]   count_next;
  logic         full_next;
  logic         nearly_full_next;
  logic         load_from_push;
  logic         read_enable;
  logic [6:0]   read_address;

  // Leave the upper 30 bits of each word unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         head_valid_next;
  logic [33:0]  head_entry_next;
  logic         head_due_next;
  logic [23:0]  read_wait;
  logic [23:0]  hold_wait;

  // Count the entries, the head included
  assign count_next = count + {7'd0, push} - {7'd0, pop};

  // Flag 128 and 127 entries from the count compares and the push and pop
  assign full_next = (full & ~pop) | (nearly_full & push & ~pop);
  assign nearly_full_next = (nearly_full & (push == pop))
                          | ((count == 8'd126) & push & ~pop)
                          | (full & pop & ~push);

  // Load the head straight from a push that finds the queue empty
  assign load_from_push = push & ((count == 8'd0) | (pop & (count == 8'd1)));

  // Fetch the next entry when the head leaves and more remain
  assign read_enable = pop & (count >= 8'd2);
  assign read_address = read_pointer + 7'd1;

  pwt_regfile_class u_regfile (
    .core_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    ({30'd0, push_entry})
  );

  // Compare each candidate head's due time with the next cycle, modulo 2^24
  assign read_wait = cycle_next - read_data[23:0];
  assign hold_wait = cycle_next - head_entry[23:0];

  // Choose the next head
  always_comb begin
    head_valid_next = head_valid & ~pop;
    head_entry_next = head_entry;
    head_due_next = head_valid & ~pop & (hold_wait < 24'h800000);
    if (load_from_push) begin
      head_valid_next = 1'b1;
      head_entry_next = push_entry;
      head_due_next = push_due;
    end else if (read_pending) begin
      head_valid_next = 1'b1;
      head_entry_next = read_data[33:0];
      head_due_next = read_wait < 24'h800000;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= 8'd0;
      read_pointer <= 7'd0;
      write_pointer <= 7'd0;
      read_pending <= 1'b0;
      full <= 1'b0;
      nearly_full <= 1'b0;
      head_valid <= 1'b0;
      head_due <= 1'b0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer + {6'd0, pop};
      write_pointer <= write_pointer + {6'd0, push};
      read_pending <= read_enable;
      full <= full_next;
      nearly_full <= nearly_full_next;
      head_valid <= head_valid_next;
      head_due <= head_due_next;
    end
  end

  always_ff @(posedge core_clk) begin
    head_entry <= head_entry_next;
  end

endmodule
