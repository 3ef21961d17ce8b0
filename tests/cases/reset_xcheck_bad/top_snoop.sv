// Snoop table with a reset missing

module top_snoop (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             configured,

  input  logic             snp_valid,
  output logic             snp_ready,
  input  logic [7:0]       snp_id,
  input  logic [45:6]      snp_address,

  output logic             snp_answer_valid,
  output logic [7:0]       snp_answer_id,
  output logic             snp_answer_hit,

  output logic [3:0]       slice_snp_valid,
  output logic [3:0]       slice_snp_entry,
  output logic [4:0]       slice_snp_set,
  output logic [32:0]      slice_snp_address,

  input  logic [3:0]       result_valid,
  input  logic [3:0][3:0]  result_entry,
  input  logic [3:0][3:0]  result_hit,

  input  logic [3:0]       release_valid,
  input  logic [3:0][1:0]  release_way,
  input  logic [3:0][4:0]  release_set,

  output logic             snoop_accepted
);

  logic             accept;
  logic [3:0]       free_entry;
  logic [15:0]      active;
  logic [15:0]      accept_mask;
  logic [15:0]      reserved_next;
  logic [3:0]       free_entry_next;

  logic             written;
  logic [7:0]       written_id;
  logic [1:0]       written_slice;

  logic [15:0][7:0] entry_id;
  logic [15:0][1:0] entry_slice;
  logic [15:0][4:0] entry_set;
  logic [15:0]      resolved;
  logic [15:0][3:0] mask;
  logic [15:0]      found;
  logic [15:0][15:0] older;

  logic [3:0]       capture_result_valid;
  logic [3:0][3:0]  capture_result_entry;
  logic [3:0][3:0]  capture_result_hit;
  logic [3:0]       capture_release_valid;
  logic [3:0][1:0]  capture_release_way;
  logic [3:0][4:0]  capture_release_set;

  logic             release_any;
  logic [1:0]       release_slice;
  logic [1:0]       release_way_selected;
  logic [4:0]       release_set_selected;

  logic [15:0]      result_here;
  logic [15:0][3:0] result_mask;
  logic [15:0][3:0] release_clear;
  logic [15:0]      due;
  logic [15:0]      answer_select;
  logic [7:0]       answer_id_next;
  logic             answer_hit_next;

  // Take a snoop while an entry is free
  assign accept = snp_valid & snp_ready;
  assign snoop_accepted = accept;

  always_comb begin
    accept_mask = 16'd0;
    accept_mask[free_entry] = accept;
  end

  // Count the entry taken now but not the answer given now
  assign reserved_next = active | accept_mask;

  always_comb begin
    free_entry_next = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (!reserved_next[entry]) begin
        free_entry_next = 4'(entry);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snp_ready <= 1'b0;
      free_entry <= 4'd0;
    end else begin
      snp_ready <= configured & ~(&reserved_next);
      free_entry <= free_entry_next;
    end
  end

  // Drive the snoop to the slice of address bits [7:6]
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_snp_valid <= 4'd0;
      written <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_snp_valid[slice] <= accept & (snp_address[7:6] == 2'(slice));
      end
      written <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_snp_entry <= free_entry;
    slice_snp_set <= snp_address[12:8];
    slice_snp_address <= snp_address[45:13];
    written_id <= snp_id;
    written_slice <= snp_address[7:6];
  end

  // Capture results and releases at the strip
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_result_valid <= 4'd0;
      capture_release_valid <= 4'd0;
    end else begin
      capture_result_valid <= result_valid;
      capture_release_valid <= release_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_result_entry <= result_entry;
    capture_result_hit <= result_hit;
    capture_release_way <= release_way;
    capture_release_set <= release_set;
  end

  // Select the one release of this cycle
  always_comb begin
    release_any = |capture_release_valid;
    release_slice = 2'd0;
    release_way_selected = 2'd0;
    release_set_selected = 5'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (capture_release_valid[slice]) begin
        release_slice = release_slice | 2'(slice);
        release_way_selected = release_way_selected | capture_release_way[slice];
        release_set_selected = release_set_selected | capture_release_set[slice];
      end
    end
  end

  // Match results and the release to the entries
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      result_here[entry] = 1'b0;
      result_mask[entry] = 4'd0;
      for (int slice = 0; slice < 4; slice++) begin
        if (capture_result_valid[slice] && (capture_result_entry[slice] == 4'(entry))) begin
          result_here[entry] = 1'b1;
          result_mask[entry] = result_mask[entry] | capture_result_hit[slice];
        end
      end
      release_clear[entry] = 4'd0;
      if (release_any && (entry_slice[entry] == release_slice) && (entry_set[entry] == release_set_selected)) begin
        release_clear[entry] = 4'd1 << release_way_selected;
      end
    end
  end

  // Find the due entries, a miss arriving now included
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      due[entry] = active[entry]
                 & ((resolved[entry] & (mask[entry] == 4'd0))
                  | (result_here[entry] & (result_mask[entry] == 4'd0)));
    end
  end

  // Answer the oldest due entry
  // older[i][j] is set when entry j was taken before entry i.
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      answer_select[entry] = due[entry] & ~(|(due & older[entry]));
    end
  end

  always_comb begin
    answer_id_next = 8'd0;
    answer_hit_next = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      if (answer_select[entry]) begin
        answer_id_next = answer_id_next | entry_id[entry];
        answer_hit_next = answer_hit_next | (resolved[entry] & found[entry]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snp_answer_valid <= 1'b0;
    end else begin
      snp_answer_valid <= |due;
    end
  end

  always_ff @(posedge core_clk) begin
    snp_answer_id <= answer_id_next;
    snp_answer_hit <= answer_hit_next;
  end

  // Update the table
  // Broken on purpose: active has lost its reset, so snp_ready is unknown
  // once the block is configured.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      resolved <= 16'd0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (accept_mask[entry]) begin
          active[entry] <= 1'b1;
        end else if (answer_select[entry]) begin
          active[entry] <= 1'b0;
        end
        if (answer_select[entry]) begin
          resolved[entry] <= 1'b0;
        end else if (result_here[entry]) begin
          resolved[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (written && (slice_snp_entry == 4'(entry))) begin
        entry_id[entry] <= written_id;
        entry_slice[entry] <= written_slice;
        entry_set[entry] <= slice_snp_set;
      end
      if (result_here[entry]) begin
        mask[entry] <= result_mask[entry] & ~release_clear[entry];
        found[entry] <= |result_mask[entry];
      end else begin
        mask[entry] <= mask[entry] & ~release_clear[entry];
      end
    end
  end

  // Order a new entry behind every other
  // One flop per pair holds whether the lower entry was taken first.
  for (genvar first = 0; first < 16; first++) begin : gen_order_row
    assign older[first][first] = 1'b0;
    for (genvar second = first + 1; second < 16; second++) begin : gen_order_pair
      logic first_taken_before;

      always_ff @(posedge core_clk) begin
        if (accept_mask[second]) begin
          first_taken_before <= 1'b1;
        end else if (accept_mask[first]) begin
          first_taken_before <= 1'b0;
        end
      end

      assign older[second][first] = first_taken_before;
      assign older[first][second] = ~first_taken_before;
    end
  end

endmodule
