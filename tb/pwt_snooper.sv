`timescale 1ns/1ps
// Host snooper on the snoop port
module pwt_snooper
  import pwt_reference::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic snp_ready,
  input logic snp_answer_valid,
  input logic [7:0] snp_answer_id,
  input logic snp_answer_hit,
  output logic snp_valid,
  output logic [7:0] snp_id,
  output logic [45:0] snp_address
);

  longint cycle = 0;
  logic [45:0] requests[$];
  bit presenting = 0;
  bit open_ids[256];
  int next_id = 0;
  int sent = 0;
  int answered = 0;
  int hits = 0;
  longint last_accept = -1;

  initial begin
    snp_valid = 1'b0;
    snp_id = '0;
    snp_address = '0;
    for (int i = 0; i < 256; i++)
      open_ids[i] = 0;
  end

  function automatic void push(logic [45:0] address);
    requests.push_back(address);
  endfunction

  function automatic int pending();
    return requests.size() + (presenting ? 1 : 0);
  endfunction

  function automatic int open_count();
    int count = 0;
    for (int i = 0; i < 256; i++)
      count += open_ids[i];
    return count;
  endfunction

  function automatic void core_reset();
    for (int i = 0; i < 256; i++)
      open_ids[i] = 0;
    if (presenting)
      open_ids[snp_id] = 1;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // Snoops taken before a core reset are never answered
    if (!core_rst_n)
      core_reset();

    // Answers close their ids
    if (core_rst_n && snp_answer_valid) begin
      open_ids[snp_answer_id] = 0;
      answered++;
      if (snp_answer_hit)
        hits++;
    end

    // The offered snoop is taken at this edge
    if (core_rst_n && presenting && snp_valid && snp_ready) begin
      presenting = 0;
      sent++;
      last_accept = cycle;
    end

    // Offer the next one under a free id
    if (!presenting && requests.size() > 0) begin
      int id;
      id = next_id;
      while (open_ids[id])
        id = (id + 1) % 256;
      next_id = (id + 1) % 256;
      open_ids[id] = 1;
      presenting = 1;
      snp_id <= 8'(id);
      snp_address <= requests.pop_front();
    end
    snp_valid <= presenting;
  end

endmodule
