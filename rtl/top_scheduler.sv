// Backoff scheduler

module top_scheduler (
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic [3:0][15:0] backoff,

  input  logic [3:0]       retry_valid,
  input  logic [3:0][1:0]  retry_way,
  input  logic [3:0][4:0]  retry_set,
  input  logic [3:0][1:0]  retry_attempt,
  input  logic [3:0]       retry_generation,

  output logic [3:0]       wake_valid,
  output logic [1:0]       wake_way,
  output logic [4:0]       wake_set,
  output logic             wake_generation
);

  logic [3:0]       capture_valid;
  logic [3:0][1:0]  capture_way;
  logic [3:0][4:0]  capture_set;
  logic [3:0][1:0]  capture_attempt;
  logic [3:0]       capture_generation;

  logic [23:0]      cycle_next;
  logic [1:0]       wake_pointer;

  logic             retry_any;
  logic [1:0]       retry_slice;
  logic [1:0]       retry_way_selected;
  logic [4:0]       retry_set_selected;
  logic [1:0]       retry_class;
  logic             retry_generation_selected;

  logic             entry_valid;
  logic             entry_found;
  logic [1:0]       entry_class;
  logic [33:0]      entry;

  logic [3:0]       queue_full;
  logic [3:0]       queue_nearly_full;
  logic [3:0]       queue_closed;
  logic [3:0]       head_valid;
  logic [3:0]       head_due;
  logic [3:0][33:0] head_entry;
  logic [3:0]       push;
  logic [3:0]       pop;
  logic [33:0]      push_entry;
  logic [1:0]       target_class;
  logic             target_found;
  logic             wake_at_once;
  logic [3:0][23:0] class_due_time;
  logic [23:0]      entry_wait;
  logic             entry_due;

  logic [3:0]       due_heads;
  logic [3:0]       upper_classes;
  logic [3:0]       upper_due;
  logic [3:0]       search_due;
  logic [3:0]       picked;
  logic [1:0]       picked_class;
  logic [33:0]      picked_entry;
  logic             head_wake;
  logic [8:0]       wake_tag;
  logic             wake_tag_generation;

  // Capture the retries at the strip
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= retry_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_way <= retry_way;
    capture_set <= retry_set;
    capture_attempt <= retry_attempt;
    capture_generation <= retry_generation;
  end

  // Select the one retry of this cycle
  // Answers reach every slice through equal depth, so at most one slice
  // gives a retry in any cycle.
  always_comb begin
    retry_any = |capture_valid;
    retry_slice = 2'd0;
    retry_way_selected = 2'd0;
    retry_set_selected = 5'd0;
    retry_class = 2'd0;
    retry_generation_selected = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      if (capture_valid[slice]) begin
        retry_slice = retry_slice | 2'(slice);
        retry_way_selected = retry_way_selected | capture_way[slice];
        retry_set_selected = retry_set_selected | capture_set[slice];
        retry_class = retry_class | capture_attempt[slice];
        retry_generation_selected = retry_generation_selected | capture_generation[slice];
      end
    end
  end

  // Pick the retry's class, or spill up and then down
  // The entry pushed in this cycle takes the last place of a nearly full queue.
  assign queue_closed = queue_full | (queue_nearly_full & push);

  always_comb begin
    target_found = 1'b0;
    target_class = retry_class;
    for (int step = 0; step < 4; step++) begin
      if (!target_found && (step >= int'(retry_class)) && !queue_closed[step]) begin
        target_found = 1'b1;
        target_class = 2'(step);
      end
    end
    for (int step = 3; step >= 0; step--) begin
      if (!target_found && (step < int'(retry_class)) && !queue_closed[step]) begin
        target_found = 1'b1;
        target_class = 2'(step);
      end
    end
  end

  // Form the due time of every class one cycle ahead
  // A retry in the next cycle then only selects its class's sum.
  always_ff @(posedge core_clk) begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      class_due_time[class_index] <= cycle_next + {8'd0, backoff[class_index]};
    end
  end

  // Register the retry with its class and due time

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= retry_any;
    end
  end

  always_ff @(posedge core_clk) begin
    entry_found <= target_found;
    entry_class <= target_class;
    entry <= {retry_slice, retry_way_selected, retry_set_selected,
              retry_generation_selected, class_due_time[target_class]};
  end

  // Wake at once when all four queues were full
  assign wake_at_once = entry_valid & ~entry_found;
  assign push_entry = entry;
  assign entry_wait = cycle_next - entry[23:0];
  assign entry_due = entry_wait < 24'h800000;

  always_comb begin
    push = 4'd0;
    push[entry_class] = entry_valid & entry_found;
  end

  for (genvar class_index = 0; class_index < 4; class_index++) begin : gen_queue
    top_class_queue u_queue (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .cycle_next  (cycle_next),
      .push        (push[class_index]),
      .push_entry  (push_entry),
      .push_due    (entry_due),
      .pop         (pop[class_index]),
      .full        (queue_full[class_index]),
      .nearly_full (queue_nearly_full[class_index]),
      .head_valid  (head_valid[class_index]),
      .head_due    (head_due[class_index]),
      .head_entry  (head_entry[class_index])
    );
  end

  assign due_heads = head_valid & head_due;

  // Pick one due head, round robin among the classes
  // Search from the pointer upwards first, then from class 0.
  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      upper_classes[class_index] = class_index >= int'(wake_pointer);
    end
  end

  assign upper_due = due_heads & upper_classes;
  assign search_due = (upper_due != 4'd0) ? upper_due : due_heads;
  assign picked = search_due & (~search_due + 4'd1);

  always_comb begin
    picked_class = 2'd0;
    for (int class_index = 0; class_index < 4; class_index++) begin
      if (picked[class_index]) begin
        picked_class = picked_class | 2'(class_index);
      end
    end
  end

  // Give a wake at once priority over the due heads
  assign head_wake = (|due_heads) & ~wake_at_once;

  assign pop = picked & {4{head_wake}};

  always_comb begin
    picked_entry = 34'd0;
    for (int class_index = 0; class_index < 4; class_index++) begin
      if (picked[class_index]) begin
        picked_entry = picked_entry | head_entry[class_index];
      end
    end
  end

  assign wake_tag = wake_at_once ? entry[33:25] : picked_entry[33:25];
  assign wake_tag_generation = wake_at_once ? entry[24] : picked_entry[24];

  // Count cycles modulo 2^24, one ahead
  // Due compares then start at a flop instead of behind an incrementer.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cycle_next <= 24'd1;
    end else begin
      cycle_next <= cycle_next + 24'd1;
    end
  end

  // Drive the wake to the tag's slice
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wake_pointer <= 2'd0;
      wake_valid <= 4'd0;
    end else begin
      if (head_wake) begin
        wake_pointer <= picked_class + 2'd1;
      end
      for (int slice = 0; slice < 4; slice++) begin
        wake_valid[slice] <= (wake_at_once | head_wake) & (wake_tag[8:7] == 2'(slice));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    wake_way <= wake_tag[6:5];
    wake_set <= wake_tag[4:0];
    wake_generation <= wake_tag_generation;
  end

endmodule
