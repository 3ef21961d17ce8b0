// Slice transmit staging

module slice_transmit #(
  parameter int TAGS = 128
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  xmit_grant,

  input  logic                  beat0_valid,
  input  logic [1:0]            beat0_way,
  input  logic [4:0]            beat0_set,
  input  logic [32:0]           beat0_address,
  input  logic [255:0]          beat_data,
  input  logic [31:0]           beat_byte_enable,
  input  logic                  alloc_valid,
  input  logic                  alloc_blocked,
  output logic                  alloc_direct,

  input  logic [TAGS-1:0]       ready_tags,
  input  logic [TAGS-1:0][1:0]  attempt,
  input  logic [TAGS-1:0]       reissue_order,
  output logic [TAGS-1:0]       stage_tags,
  output logic [TAGS-1:0]       send_tags,

  output logic                  reader_first_pending,
  output logic                  reader_second_pending,
  output logic [1:0]            reader_way,
  output logic [4:0]            reader_set,
  input  logic                  reader_first_read,
  input  logic                  reader_second_read,
  input  logic [255:0]          line_data,
  input  logic [63:0]           byte_enable_data,
  input  logic [3:0][32:0]      address_data,

  output logic                  xmit_request,
  output logic                  xmit_valid,
  output logic [255:0]          xmit_data,
  output logic [31:0]           xmit_byte_enable,
  output logic [31:0]           xmit_header
);

  localparam int SLOTS = 4;
  localparam int GROUPS = TAGS / 8;

  // Staging slots
  logic [SLOTS-1:0]              slot_busy;
  logic [SLOTS-1:0][1:0]         slot_way;
  logic [SLOTS-1:0][4:0]         slot_set;
  logic [SLOTS-1:0][12:0]        slot_low_address;
  logic [SLOTS-1:0][19:0]        slot_high_address;
  logic [SLOTS-1:0]              slot_reissue;
  logic [SLOTS-1:0]              slot_order;
  logic [SLOTS-1:0][255:0]       slot_first_data;
  logic [SLOTS-1:0][31:0]        slot_first_byte_enable;
  logic [SLOTS-1:0][255:0]       slot_second_data;
  logic [SLOTS-1:0][31:0]        slot_second_byte_enable;

  // Slot order of staged lines
  logic [SLOTS-1:0][1:0]         order_slot;
  logic [1:0]                    order_head;
  logic [1:0]                    order_tail;
  logic [2:0]                    order_count;
  logic                          order_push;
  logic [1:0]                    order_push_slot;
  logic                          order_pop;

  logic [SLOTS-1:0]              free_slots;
  logic                          direct_room;
  logic [1:0]                    direct_slot;
  logic                          direct_reserve;
  logic                          direct_pending;
  logic [1:0]                    direct_pending_slot;
  logic                          direct_cancel;
  logic                          alloc_staged;

  logic [SLOTS-1:0]              reader_free_slots;
  logic                          reader_room;
  logic [1:0]                    reader_slot;
  logic [1:0]                    reader_next_slot;
  logic                          reader_busy;
  logic                          reader_first_done;
  logic                          reader_picked;
  logic [6:0]                    reader_tag;
  logic                          reader_start;

  logic                          first_capture;
  logic                          second_capture;
  logic [1:0]                    capture_slot;
  logic [1:0]                    capture_way;
  logic [6:0]                    capture_tag;

  logic [GROUPS-1:0]             pick_groups_above;
  logic [GROUPS-1:0]             pick_pointer_group;
  logic [7:0]                    pick_offsets_above;
  logic [6:0]                    next_pointer;
  logic [3:0]                    next_group;
  logic [2:0]                    next_offset;
  logic [GROUPS-1:0]             next_groups_above;
  logic [GROUPS-1:0]             next_pointer_group;
  logic [7:0]                    next_offsets_above;
  logic [TAGS-1:0]               upper_ready;
  logic [GROUPS-1:0]             upper_group_any;
  logic [GROUPS-1:0]             ready_group_any;
  logic [GROUPS-1:0][2:0]        upper_group_first;
  logic [GROUPS-1:0][2:0]        ready_group_first;
  logic                          use_upper;
  logic [GROUPS-1:0]             pick_groups;
  logic [3:0]                    pick_group;
  logic [2:0]                    pick_offset;
  logic                          pick_valid;
  logic [6:0]                    pick_tag;

  logic                          first_fill;
  logic [1:0]                    first_fill_slot;
  logic [255:0]                  first_fill_data;
  logic [31:0]                   first_fill_byte_enable;
  logic                          second_fill;
  logic [1:0]                    second_fill_slot;
  logic [255:0]                  second_fill_data;
  logic                          second_byte_enable_fill;
  logic [1:0]                    second_byte_enable_slot;
  logic [31:0]                   second_fill_byte_enable;

  logic [32:0]                   capture_address;
  logic [31:0]                   first_header;
  logic [31:0]                   second_header;

  logic                          grant_pending;
  logic                          send_start;
  logic [1:0]                    send_head;
  logic                          second_pending;
  logic [1:0]                    second_slot;

  // Find free slots for intake and the reader
  assign free_slots = ~slot_busy;
  assign direct_room = |free_slots;

  always_comb begin
    direct_slot = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_slots[slot])
        direct_slot = 2'(slot);
    end
  end

  // Give way to a memory line landing in the same cycle
  // Both would fill a slot's beat 0, which has one write path. The new write
  // then waits as ready and is staged through the memories.
  assign direct_reserve = beat0_valid & direct_room & ~first_capture;

  always_comb begin
    reader_free_slots = free_slots;
    if (direct_reserve)
      reader_free_slots[direct_slot] = 1'b0;
  end

  assign reader_room = |reader_free_slots;

  always_comb begin
    reader_next_slot = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (reader_free_slots[slot])
        reader_next_slot = 2'(slot);
    end
  end

  // Stage a ready new write straight from the intake beats
  // Beat 0 goes into a free slot speculatively, and the slot is given back
  // when the same-line compare blocks the write.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      direct_pending <= 1'b0;
    else
      direct_pending <= direct_reserve;
  end

  always_ff @(posedge core_clk) begin
    if (direct_reserve)
      direct_pending_slot <= direct_slot;
  end

  assign alloc_direct = direct_pending & alloc_valid;
  assign alloc_staged = alloc_direct & ~alloc_blocked;
  assign direct_cancel = direct_pending & ~alloc_staged;

  // Mask the ready tags from the round-robin pointer upwards
  // The pointer is kept as group and offset masks to keep compares off this
  // path.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        upper_ready[group * 8 + bit_index] = ready_tags[group * 8 + bit_index]
                                           & (pick_groups_above[group]
                                              | (pick_pointer_group[group] & pick_offsets_above[bit_index]));
      end
    end
  end

  // Find the first ready tag of each group of eight
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      upper_group_any[group] = |upper_ready[group * 8 +: 8];
      ready_group_any[group] = |ready_tags[group * 8 +: 8];
      upper_group_first[group] = 3'd0;
      ready_group_first[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (upper_ready[group * 8 + bit_index])
          upper_group_first[group] = 3'(bit_index);
        if (ready_tags[group * 8 + bit_index])
          ready_group_first[group] = 3'(bit_index);
      end
    end
  end

  // Pick the first group, preferring those above the pointer
  assign use_upper = |upper_group_any;
  assign pick_groups = use_upper ? upper_group_any : ready_group_any;

  always_comb begin
    pick_group = 4'd0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (pick_groups[group])
        pick_group = 4'(group);
    end
  end

  assign pick_offset = use_upper ? upper_group_first[pick_group] : ready_group_first[pick_group];

  // Register the pick
  // A registered pick may name a tag that is one cycle stale. It is still
  // ready, because only this reader stages tags and it stays busy for at least
  // two cycles after a start.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= |ready_group_any;
  end

  always_ff @(posedge core_clk) begin
    pick_tag <= {pick_group, pick_offset};
  end

  // Move the pointer past the picked tag
  assign next_pointer = pick_tag + 7'd1;
  assign next_group = next_pointer[6:3];
  assign next_offset = next_pointer[2:0];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      next_groups_above[group] = 4'(group) > next_group;
      next_pointer_group[group] = 4'(group) == next_group;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next_offsets_above[bit_index] = 3'(bit_index) >= next_offset;
    end
  end

  // Start the reader on the picked tag and reserve a slot for it
  assign reader_start = ~reader_busy & pick_valid & reader_room;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reader_busy <= 1'b0;
      reader_first_done <= 1'b0;
      reader_picked <= 1'b0;
      pick_groups_above <= {{(GROUPS - 1){1'b1}}, 1'b0};
      pick_pointer_group <= {{(GROUPS - 1){1'b0}}, 1'b1};
      pick_offsets_above <= 8'hff;
    end else begin
      reader_picked <= reader_start;
      if (reader_start) begin
        reader_busy <= 1'b1;
        pick_groups_above <= next_groups_above;
        pick_pointer_group <= next_pointer_group;
        pick_offsets_above <= next_offsets_above;
      end else if (reader_second_read) begin
        reader_busy <= 1'b0;
      end
      if (reader_first_read)
        reader_first_done <= 1'b1;
      else if (reader_second_read)
        reader_first_done <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reader_start) begin
      reader_tag <= pick_tag;
      reader_slot <= reader_next_slot;
    end
  end

  // Mark the picked tag staged
  always_comb begin
    stage_tags = '0;
    stage_tags[reader_tag] = reader_picked;
  end

  // Read the line in two free memory cycles
  assign reader_first_pending = reader_busy & ~reader_first_done;
  assign reader_second_pending = reader_busy & reader_first_done;
  assign reader_way = reader_tag[6:5];
  assign reader_set = reader_tag[4:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_capture <= 1'b0;
      second_capture <= 1'b0;
    end else begin
      first_capture <= reader_first_read;
      second_capture <= reader_second_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reader_first_read | reader_second_read) begin
      capture_slot <= reader_slot;
      capture_way <= reader_tag[6:5];
      capture_tag <= reader_tag;
    end
  end

  // Track which slots hold a line
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!rst_n)
        slot_busy[slot] <= 1'b0;
      else if (direct_reserve & (direct_slot == 2'(slot)))
        slot_busy[slot] <= 1'b1;
      else if (reader_start & (reader_next_slot == 2'(slot)))
        slot_busy[slot] <= 1'b1;
      else if (direct_cancel & (direct_pending_slot == 2'(slot)))
        slot_busy[slot] <= 1'b0;
      else if (second_pending & (second_slot == 2'(slot)))
        slot_busy[slot] <= 1'b0;
    end
  end

  // Select the beat 0 fill from the intake or the memories
  assign first_fill = direct_reserve | first_capture;
  assign first_fill_slot = direct_reserve ? direct_slot : capture_slot;
  assign first_fill_data = direct_reserve ? beat_data : line_data;
  assign first_fill_byte_enable = direct_reserve ? beat_byte_enable : byte_enable_data[31:0];

  // Select the beat 1 fill
  // An intake beat 1 and a memory landing never share a cycle, because the
  // memories are not read while an intake beat is written.
  assign second_fill = direct_pending | second_capture;
  assign second_fill_slot = direct_pending ? direct_pending_slot : capture_slot;
  assign second_fill_data = direct_pending ? beat_data : line_data;
  assign second_byte_enable_fill = direct_pending | first_capture;
  assign second_byte_enable_slot = direct_pending ? direct_pending_slot : capture_slot;
  assign second_fill_byte_enable = direct_pending ? beat_byte_enable : byte_enable_data[63:32];

  // Fill the slots
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (first_fill & (first_fill_slot == 2'(slot))) begin
        slot_first_data[slot] <= first_fill_data;
        slot_first_byte_enable[slot] <= first_fill_byte_enable;
      end
      if (second_fill & (second_fill_slot == 2'(slot)))
        slot_second_data[slot] <= second_fill_data;
      if (second_byte_enable_fill & (second_byte_enable_slot == 2'(slot)))
        slot_second_byte_enable[slot] <= second_fill_byte_enable;
    end
  end

  // Fill the header fields with beat 0
  assign capture_address = address_data[capture_way];

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (direct_reserve & (direct_slot == 2'(slot))) begin
        slot_way[slot] <= beat0_way;
        slot_set[slot] <= beat0_set;
        slot_low_address[slot] <= beat0_address[12:0];
        slot_high_address[slot] <= beat0_address[32:13];
        slot_reissue[slot] <= 1'b0;
        slot_order[slot] <= 1'b0;
      end else if (first_capture & (capture_slot == 2'(slot))) begin
        slot_way[slot] <= capture_tag[6:5];
        slot_set[slot] <= capture_tag[4:0];
        slot_low_address[slot] <= capture_address[12:0];
        slot_high_address[slot] <= capture_address[32:13];
        slot_reissue[slot] <= attempt[capture_tag] != 2'd0;
        slot_order[slot] <= reissue_order[capture_tag];
      end
    end
  end

  // Queue the completed lines in staging order
  // An intake line completes in its beat 1 cycle and a read line one cycle
  // after its second read, which never shares a cycle with an intake beat, so
  // at most one line completes per cycle.
  assign order_push = alloc_staged | second_capture;
  assign order_push_slot = alloc_staged ? direct_pending_slot : capture_slot;
  assign order_pop = send_start;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      order_head <= 2'd0;
      order_tail <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (order_push)
        order_tail <= order_tail + 2'd1;
      if (order_pop)
        order_head <= order_head + 2'd1;
      if (order_push & ~order_pop)
        order_count <= order_count + 3'd1;
      else if (order_pop & ~order_push)
        order_count <= order_count - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (order_push)
      order_slot[order_tail] <= order_push_slot;
  end

  // Request one grant per staged line
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      xmit_request <= 1'b0;
    else
      xmit_request <= order_push;
  end

  // Register the grant
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      grant_pending <= 1'b0;
    else
      grant_pending <= xmit_grant;
  end

  // Send the head line, beat 0 first
  assign send_start = grant_pending & (order_count != 3'd0);
  assign send_head = order_slot[order_head];

  always_comb begin
    send_tags = '0;
    send_tags[{slot_way[send_head], slot_set[send_head]}] = send_start;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      xmit_valid <= 1'b0;
    end else begin
      second_pending <= send_start;
      xmit_valid <= send_start | second_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_start)
      second_slot <= send_head;
  end

  // Build each beat's header
  // The slice number bits of the tag and of the beat 0 address stay 0 for the
  // merge to fill in.
  assign first_header = {slot_low_address[send_head],
                         slot_set[send_head],
                         2'b00,
                         slot_order[send_head],
                         slot_reissue[send_head],
                         1'b0,
                         2'b00,
                         slot_way[send_head],
                         slot_set[send_head]};

  assign second_header = {slot_high_address[second_slot],
                          slot_order[second_slot],
                          slot_reissue[second_slot],
                          1'b1,
                          2'b00,
                          slot_way[second_slot],
                          slot_set[second_slot]};

  // Register the beat
  always_ff @(posedge core_clk) begin
    if (send_start) begin
      xmit_data <= slot_first_data[send_head];
      xmit_byte_enable <= slot_first_byte_enable[send_head];
      xmit_header <= first_header;
    end else if (second_pending) begin
      xmit_data <= slot_second_data[second_slot];
      xmit_byte_enable <= slot_second_byte_enable[second_slot];
      xmit_header <= second_header;
    end
  end

endmodule
