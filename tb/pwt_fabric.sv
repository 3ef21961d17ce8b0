`timescale 1ns/1ps
// Fabric model on the intake port
module pwt_fabric
  import pwt_reference::*;
(
  input logic core_clk,
  input logic in_ready,
  output logic in_valid,
  output logic in_last,
  output logic [255:0] in_data,
  output logic [63:0] in_byte_enable,
  output logic [45:0] in_address,
  output logic [7:0] in_source
);

  pwt_line lines[$];
  pwt_line current = null;
  int beat = 0;
  int wait_cycles = 0;
  int beats_taken = 0;
  int lines_taken = 0;
  longint cycle = 0;
  longint last_take = -1;

  initial begin
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    in_byte_enable = '0;
    in_address = '0;
    in_source = '0;
  end

  function automatic void push(pwt_line line);
    lines.push_back(line);
  endfunction

  function automatic int pending();
    return lines.size() + (current != null ? 1 : 0);
  endfunction

  function automatic void drop_all();
    lines.delete();
  endfunction

  // Drive the next beat after every edge
  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // Retire the beat taken at this edge
    if (in_valid && in_ready && current != null) begin
      beats_taken++;
      last_take = cycle;
      if (beat == 1 || current.first_only || current.last_only) begin
        lines_taken++;
        current = null;
        beat = 0;
      end else begin
        beat = 1;
        wait_cycles = current.gap_between;
      end
    end

    // Fetch the next line
    if (current == null && lines.size() > 0) begin
      current = lines.pop_front();
      beat = current.last_only ? 1 : 0;
      wait_cycles = current.gap_before;
    end

    // Present it
    if (current == null || wait_cycles > 0) begin
      if (wait_cycles > 0)
        wait_cycles--;
      in_valid <= 1'b0;
    end else begin
      in_valid <= 1'b1;
      in_last <= beat[0];
      in_data <= beat == 0 ? current.data[255:0] : current.data[511:256];
      in_byte_enable <= current.byte_enable;
      in_address <= current.address;
      in_source <= current.source;
    end
  end

endmodule
