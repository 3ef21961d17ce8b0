`timescale 1ns/1ps
// Register ring master and pass-through monitor
module pwt_ring_master
  import pwt_reference::*;
(
  input logic ring_clk,
  input logic ring_out_valid,
  input logic [7:0] ring_out_data,
  output logic ring_rst_n,
  output logic ring_in_valid,
  output logic [7:0] ring_in_data
);

  longint ring_cycle = 0;
  bit checking = 0;
  bit synchronized = 0;
  bit expect_valid = 0;
  int expect_position = 0;
  bit taken_last = 0;
  int position = 0;
  logic [7:0] frame_in[4];
  logic [7:0] frame_out[4];
  bit frame_seen[4];
  int frames_checked = 0;
  int frames_cut = 0;

  // Output planned for each ring cycle of a release case
  logic [8:0] planned_output[longint];
  int planned_cycle[longint];
  string release_case = "";
  int release_bytes = 0;
  int release_idle = 0;
  real release_delay_ns = 0.0;
  realtime edge_time = 0;
  realtime rise_time = 0;

  logic drive_rst_n = 1'b1;
  logic drive_valid = 1'b0;
  logic [7:0] drive_data = '0;

  // Assert the reset before the first edge so that it acts asynchronously
  initial begin
    ring_rst_n = 1'b1;
    #0.1;
    ring_rst_n = 1'b0;
    drive_rst_n = 1'b0;
  end

  // Drive the ring pins from a clocked process
  // The tasks below only set drive_*. Verilator does not always settle logic
  // behind a pin that a task assigns after an event control, so the pins
  // change in clocked blocks alone, as the core-side models do.
  always @(posedge ring_clk) begin
    ring_rst_n <= drive_rst_n;
    ring_in_valid <= drive_valid;
    ring_in_data <= drive_data;
  end

  // Raise ring_rst_n a set delay after the edge in a release case
  // Keep the delay out of the block above. It would make that block a timed
  // process, which wakes in another order against the tasks that set drive_*
  // on the same edge and moves their frames by a cycle.
  always @(posedge ring_clk)
    if (release_delay_ns > 0.0)
      ring_rst_n <= #(release_delay_ns) 1'b1;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int i = 0; i < 4; i++) begin
      frame_in[i] = '0;
      frame_out[i] = '0;
      frame_seen[i] = 0;
    end
  end

  // Time the last edge and the last release
  always @(posedge ring_clk)
    edge_time = $realtime;

  always @(posedge ring_rst_n)
    rise_time = $realtime;

  // Judge one frame once it is complete or cut short
  function automatic void judge(int length);
    bit request = frame_in[0][7] && frame_in[0][5:0] == 6'(NODE);
    bit write = frame_in[0][6];
    for (int i = 0; i < length; i++) begin
      logic [7:0] expected = frame_in[i];
      bit free = 0;
      if (request && i == 0) begin
        expected = frame_in[0] & 8'h7F;
        free = length < 4;
      end
      if (request && !write && i >= 2)
        free = 1;
      if (!frame_seen[i]) begin
        if (length == 4)
          model.error($sformatf("ring byte %0d of frame %h %h %h %h never left", i, frame_in[0], frame_in[1],
                                frame_in[2], frame_in[3]));
        continue;
      end
      if (!free && frame_out[i] !== expected && !(i == 0 && length < 4 && frame_out[i] === (expected & 8'h7F)))
        model.error($sformatf("ring byte %0d of frame %h %h %h %h left as %h", i, frame_in[0], frame_in[1],
                              frame_in[2], frame_in[3], frame_out[i]));
      if (free && i == 0 && frame_out[0] !== frame_in[0] && frame_out[0] !== (frame_in[0] & 8'h7F))
        model.error($sformatf("ring command byte %h left as %h", frame_in[0], frame_out[0]));
    end
    if (length < 4)
      frames_cut++;
    else
      frames_checked++;
    for (int i = 0; i < 4; i++)
      frame_seen[i] = 0;
  endfunction

  // Every byte leaves exactly one cycle after it entered
  always @(posedge ring_clk) begin
    bit taken;
    logic [8:0] planned;
    ring_cycle <= ring_cycle + 1;

    // Compare the cycle that ends here with the release case's plan
    if (planned_output.exists(ring_cycle)) begin
      planned = planned_output[ring_cycle];
      if (ring_out_valid !== planned[8])
        model.error($sformatf("%s: ring_out_valid %b in cycle %0d, expected %b", release_case, ring_out_valid,
                              planned_cycle[ring_cycle], planned[8]));
      else if (planned[8] && ring_out_data !== planned[7:0])
        model.error($sformatf("%s: ring_out_data %h in cycle %0d, expected %h", release_case, ring_out_data,
                              planned_cycle[ring_cycle], planned[7:0]));
      if (planned[8])
        release_bytes++;
      else
        release_idle++;
      planned_output.delete(ring_cycle);
      planned_cycle.delete(ring_cycle);
    end

    if (checking && model != null && ring_cycle >= 2) begin
      if (ring_rst_n && ring_out_valid !== expect_valid)
        model.error($sformatf("ring_out_valid %b, expected %b, ring cycle %0d", ring_out_valid, expect_valid, ring_cycle));
      if (!ring_rst_n && synchronized == 0 && ring_out_valid !== 1'b0)
        model.error($sformatf("ring_out_valid during ring reset, ring cycle %0d", ring_cycle));
      if (ring_out_valid === 1'b1 && expect_valid) begin
        frame_out[expect_position] = ring_out_data;
        frame_seen[expect_position] = 1;
        if (expect_position == 3)
          judge(4);
      end
    end

    // Frame boundaries on the input side
    taken = ring_in_valid && ring_rst_n && synchronized;
    if (taken_last && !taken && position != 0 && checking && model != null)
      judge(position);
    if (taken) begin
      if (!taken_last)
        position = 0;
      frame_in[position] = ring_in_data;
      expect_position = position;
      position = (position + 1) % 4;
    end else
      position = 0;
    expect_valid = taken;
    taken_last = taken;

    // Model of the node's reset release
    // Bytes are taken from the first cycle that begins with ring_rst_n high,
    // the one that starts at the first edge to see it high.
    synchronized = ring_rst_n;
  end

  // Send up to four bytes on consecutive cycles and return what came out
  task automatic frame(input logic [7:0] command, input logic [7:0] address, input logic [15:0] data,
                       input int length, output logic [15:0] response);
    logic [7:0] bytes[4];
    bytes[0] = command;
    bytes[1] = address;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      drive_valid = 1'b1;
      drive_data = bytes[i];
    end
    @(posedge ring_clk);
    drive_valid = 1'b0;
    drive_data = '0;
    repeat (4)
      @(posedge ring_clk);
    response = {frame_out[2], frame_out[3]};
  endtask

  // Reset the ring alone; the caller's next frame starts in the first cycle after it ends
  task automatic reset_pulse(input int cycles);
    @(posedge ring_clk);
    drive_rst_n = 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    model.ring_reset();
    drive_rst_n = 1'b1;
    @(posedge ring_clk);
    model.ring_reset();
  endtask

  // Bytes a frame leaves as when this node handles it
  // Reads take the model's configuration registers, so release cases read no
  // counter.
  function automatic void answer(input logic [7:0] bytes[4], output logic [7:0] expected[4]);
    expected = bytes;
    if (bytes[0][7] && bytes[0][5:0] == 6'(NODE)) begin
      expected[0] = bytes[0] & 8'h7F;
      if (!bytes[0][6])
        {expected[2], expected[3]} = model.config_value(bytes[1]);
    end
  endfunction

  // Reset the ring, release it delay_ns after an edge and send a frame around the release
  // Cycle 0 is the one in which ring_rst_n rises, so cycle 1 is the first that
  // begins with it high. The frame's first byte goes in cycle first: from 1 on
  // the node handles it, and a frame with a byte in reset passes unchanged.
  // Each output cycle is planned here and compared by the monitor above.
  task automatic reset_with_frame(input int hold, input real delay_ns, input int first, input logic [7:0] bytes[4]);
    logic [7:0] expected[4];
    bit handled = first >= 1;
    release_case = $sformatf("frame %h %h %h %h from cycle %0d, ring reset %0d cycles, released %0d ps after an edge",
                             bytes[0], bytes[1], bytes[2], bytes[3], first, hold, $rtoi(delay_ns * 1000.0 + 0.5));
    expected = bytes;
    @(negedge ring_clk);
    for (int c = -hold - 1; c <= first + 5; c++) begin
      int index;
      int previous;
      index = c - first;
      previous = index - 1;

      // Drive the cycle that starts at the next edge
      drive_rst_n = c < -hold || c >= 1;
      release_delay_ns = c == 0 ? delay_ns : 0.0;
      drive_valid = index >= 0 && index < 4;
      drive_data = drive_valid ? bytes[index] : 8'h00;

      // Return the model to its reset values as the ring leaves reset
      if (c == 0 || c == 1)
        model.ring_reset();
      if (c == 0 && handled)
        answer(bytes, expected);

      // Check that the pin rose as planned, since every case depends on it
      if (c == 1 && (!ring_rst_n || rise_time - edge_time < delay_ns - 0.0005 ||
                     rise_time - edge_time > delay_ns + 0.0005))
        model.error($sformatf("bench: ring_rst_n rose %0d ps after the edge in %s",
                              $rtoi((rise_time - edge_time) * 1000.0), release_case));

      // Plan its output: the byte of the cycle before, if that began out of reset
      if (c >= -hold) begin
        planned_cycle[ring_cycle + 1] = c;
        if (previous >= 0 && previous < 4 && c - 1 >= 1)
          planned_output[ring_cycle + 1] = {1'b1, expected[previous]};
        else
          planned_output[ring_cycle + 1] = 9'h000;
      end
      @(negedge ring_clk);
    end
    release_delay_ns = 0.0;

    // Wait for the last planned cycle to be compared
    @(negedge ring_clk);
    if (planned_output.size() != 0)
      model.error($sformatf("bench: %0d planned ring cycles of %s never compared", planned_output.size(),
                            release_case));
    if (handled && bytes[0][7:6] == 2'b11 && bytes[0][5:0] == 6'(NODE))
      model.register_written(bytes[1], {bytes[2], bytes[3]});
  endtask

  // Assert the ring reset and leave it asserted
  task automatic hold_reset(input int cycles);
    @(posedge ring_clk);
    drive_rst_n = 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    model.ring_reset();
  endtask

  task automatic release_reset();
    @(posedge ring_clk);
    drive_rst_n = 1'b1;
    @(posedge ring_clk);
  endtask

  // Start a write frame and reset the ring after two of its bytes
  task automatic frame_into_reset(input logic [7:0] address, input logic [15:0] data);
    @(posedge ring_clk);
    drive_valid = 1'b1;
    drive_data = 8'hC0 | 8'(NODE);
    @(posedge ring_clk);
    drive_data = address;
    @(posedge ring_clk);
    drive_data = data[15:8];
    drive_rst_n = 1'b0;
    @(posedge ring_clk);
    drive_data = data[7:0];
    @(posedge ring_clk);
    drive_valid = 1'b0;
    drive_data = '0;
    repeat (2)
      @(posedge ring_clk);
    model.ring_reset();
    drive_rst_n = 1'b1;
    @(posedge ring_clk);
    model.ring_reset();
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] response;
    frame(8'hC0 | 8'(NODE), address, data, 4, response);
    model.register_written(address, data);
  endtask

  // Two write frames on consecutive cycles, with no idle byte between them
  task automatic write_pair(input logic [7:0] first_address, input logic [15:0] first_data,
                            input logic [7:0] second_address, input logic [15:0] second_data);
    logic [7:0] bytes[8];
    bytes = '{8'hC0 | 8'(NODE), first_address, first_data[15:8], first_data[7:0],
              8'hC0 | 8'(NODE), second_address, second_data[15:8], second_data[7:0]};
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      drive_valid = 1'b1;
      drive_data = bytes[i];
    end
    @(posedge ring_clk);
    drive_valid = 1'b0;
    drive_data = '0;
    repeat (4)
      @(posedge ring_clk);
    model.register_written(first_address, first_data);
    model.register_written(second_address, second_data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] data);
    frame(8'h80 | 8'(NODE), address, 16'hA5A5, 4, data);
  endtask

endmodule
