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
  bit synchronized_first = 0;
  bit synchronized_second = 0;
  bit expect_valid = 0;
  int expect_position = 0;
  bit taken_last = 0;
  int position = 0;
  logic [7:0] frame_in[4];
  logic [7:0] frame_out[4];
  bit frame_seen[4];
  int frames_checked = 0;
  int frames_cut = 0;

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
  // change in this block alone, as the core-side models do.
  always @(posedge ring_clk) begin
    ring_rst_n <= drive_rst_n;
    ring_in_valid <= drive_valid;
    ring_in_data <= drive_data;
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int i = 0; i < 4; i++) begin
      frame_in[i] = '0;
      frame_out[i] = '0;
      frame_seen[i] = 0;
    end
  end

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
    ring_cycle <= ring_cycle + 1;
    if (checking && model != null && ring_cycle >= 2) begin
      if (ring_rst_n && ring_out_valid !== expect_valid)
        model.error($sformatf("ring_out_valid %b, expected %b, ring cycle %0d", ring_out_valid, expect_valid, ring_cycle));
      if (!ring_rst_n && synchronized_second == 0 && ring_out_valid !== 1'b0)
        model.error($sformatf("ring_out_valid during ring reset, ring cycle %0d", ring_cycle));
      if (ring_out_valid === 1'b1 && expect_valid) begin
        frame_out[expect_position] = ring_out_data;
        frame_seen[expect_position] = 1;
        if (expect_position == 3)
          judge(4);
      end
    end

    // Frame boundaries on the input side
    taken = ring_in_valid && ring_rst_n && synchronized_second;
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

    // Model of the node's reset synchronizer
    if (!ring_rst_n) begin
      synchronized_first = 0;
      synchronized_second = 0;
    end else begin
      synchronized_second = synchronized_first;
      synchronized_first = 1;
    end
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
