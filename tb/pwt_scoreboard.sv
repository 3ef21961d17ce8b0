`timescale 1ns/1ps
// Port monitor and scoreboard
module pwt_scoreboard
  import pwt_reference::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic in_valid,
  input logic in_ready,
  input logic in_last,
  input logic [255:0] in_data,
  input logic [63:0] in_byte_enable,
  input logic [45:0] in_address,
  input logic [7:0] in_source,
  input logic cpl_valid,
  input logic [7:0] cpl_source,
  input logic tx_valid,
  input logic [255:0] tx_data,
  input logic [31:0] tx_byte_enable,
  input logic [31:0] tx_header,
  input logic tx_credit,
  input logic rsp_valid,
  input logic [8:0] rsp_tag,
  input logic rsp_retry,
  input logic snp_valid,
  input logic snp_ready,
  input logic [7:0] snp_id,
  input logic [45:0] snp_address,
  input logic snp_answer_valid,
  input logic [7:0] snp_answer_id,
  input logic snp_answer_hit
);

  longint cycle = 0;
  bit enabled = 0;
  bit reset_seen = 0;
  bit reset_last = 0;
  bit hold_outputs = 0;
  longint release_cycle = -1;
  longint release_cycle_last = -1;
  longint ready_deadline = -1;
  bit in_ready_seen = 0;
  bit snp_ready_seen = 0;
  longint in_ready_rise = -1;
  longint snp_ready_rise = -1;
  int ring_allowance = 180;
  bit probe_snoops = 0;
  int probe_latency_max = 0;
  int snoop_latency_max = 0;
  longint lines_accepted_at[$];
  int tags_seen[4][int];

  // Count cycles and check every port
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (enabled && model != null) begin
      model.now = cycle;
      monitor();
    end
  end

  function automatic void monitor();
    // Outputs are judged only once a reset has acted
    if (reset_seen) begin
      if ($isunknown({in_ready, snp_ready, tx_valid, cpl_valid, snp_answer_valid}))
        model.error("control output unknown");
      if (tx_valid && $isunknown({tx_header, tx_byte_enable, tx_data}))
        model.error("tx_* unknown while tx_valid");
      if (cpl_valid && $isunknown(cpl_source))
        model.error("cpl_source unknown while cpl_valid");
      if (snp_answer_valid && $isunknown({snp_answer_id, snp_answer_hit}))
        model.error("snoop answer unknown while snp_answer_valid");
    end

    // Quiet outputs from the cycle after a core reset until the ports are ready
    if (hold_outputs) begin
      if (in_ready || snp_ready) begin
        hold_outputs = 0;
      end else if (tx_valid || cpl_valid || snp_answer_valid)
        model.error("tx_valid, cpl_valid or snp_answer_valid during core reset");
    end
    if (reset_last && (in_ready || snp_ready))
      model.error("in_ready or snp_ready during core reset");

    // Readiness after the reset
    if (release_cycle >= 0) begin
      if (in_ready && !in_ready_seen) begin
        in_ready_seen = 1;
        in_ready_rise = cycle;
      end
      if (snp_ready && !snp_ready_seen) begin
        snp_ready_seen = 1;
        snp_ready_rise = cycle;
      end
      if (cycle == ready_deadline && !(in_ready_seen && snp_ready_seen))
        model.error($sformatf("ports not ready %0d cycles after the core reset", cycle - release_cycle));
      if (in_ready_seen && snp_ready_seen)
        release_cycle = -1;
    end

    // Events of the cycle; the core ignores inputs while in reset
    if (!reset_last && reset_seen) begin
      if (tx_valid)
        model.tx_beat(tx_header, tx_data, tx_byte_enable);
      else
        model.tx_idle();
      if (tx_valid && !tx_header[9])
        tags_seen[tx_header[8:7]][int'(tx_header[8:0])] = 1;
      if (cpl_valid)
        model.completion(cpl_source);
      if (core_rst_n) begin
        if (rsp_valid)
          model.answer(int'(rsp_tag), rsp_retry);
        if (tx_credit)
          model.credit_returned();
        if (in_valid && in_ready) begin
          model.intake_beat(in_last, in_address, in_data, in_byte_enable, in_source);
          if (in_last)
            lines_accepted_at.push_back(cycle);
        end
      end
      if (snp_answer_valid) begin
        int latency = model.snoop_answered(int'(snp_answer_id), snp_answer_hit);
        if (!snp_answer_hit && latency > snoop_latency_max)
          snoop_latency_max = latency;
      end
      if (core_rst_n && snp_valid && snp_ready)
        model.snoop_accepted(int'(snp_id), snp_address, probe_snoops);
      model.tick();
    end

    // Reset edges
    if (!core_rst_n && !reset_last) begin
      model.core_reset();
      hold_outputs = 1;
      in_ready_seen = 0;
      snp_ready_seen = 0;
      release_cycle = -1;
    end
    if (core_rst_n && reset_last) begin
      model.core_released();
      release_cycle = cycle;
      release_cycle_last = cycle;
      ready_deadline = cycle + READY_CORE_CYCLES + ring_allowance;
    end
    if (!core_rst_n)
      reset_seen = 1;
    reset_last = !core_rst_n;
  endfunction

  // Distinct tags seen on tx_* in one slice
  function automatic int tags_in_slice(int slice);
    return tags_seen[slice].num();
  endfunction

  function automatic void clear_tags();
    for (int s = 0; s < 4; s++)
      tags_seen[s].delete();
  endfunction

endmodule
