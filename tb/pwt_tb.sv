`timescale 1ns/1ps
// Larawag-PWT top-level testbench
module pwt_tb;
  import pwt_reference::*;

  // Clocks and the core reset
  real period_ns = 0.941;
  real core_high_ns = 0.470;
  real core_low_ns = 0.471;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // The ring clock runs at 10 ns with an odd phase to the core clock
  localparam real RING_PERIOD_NS = 10.0;

  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Assert the core reset before the first edge so that it acts asynchronously
  initial begin
    #0.1;
    core_rst_n = 1'b0;
  end

  // Port nets
  logic ring_rst_n;
  logic in_valid;
  logic in_ready;
  logic in_last;
  logic [255:0] in_data;
  logic [63:0] in_byte_enable;
  logic [45:0] in_address;
  logic [7:0] in_source;
  logic cpl_valid;
  logic [7:0] cpl_source;
  logic tx_valid;
  logic [255:0] tx_data;
  logic [31:0] tx_byte_enable;
  logic [31:0] tx_header;
  logic tx_credit;
  logic rsp_valid;
  logic [8:0] rsp_tag;
  logic rsp_retry;
  logic snp_valid;
  logic snp_ready;
  logic [7:0] snp_id;
  logic [45:0] snp_address;
  logic snp_answer_valid;
  logic [7:0] snp_answer_id;
  logic snp_answer_hit;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [18:0] scan_out;

  pwt_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_enable      (1'b0),
    .test_mode        (1'b0),
    .scan_in          (19'h0),
    .scan_out         (scan_out),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_last          (in_last),
    .in_data          (in_data),
    .in_byte_enable   (in_byte_enable),
    .in_address       (in_address),
    .in_source        (in_source),
    .cpl_valid        (cpl_valid),
    .cpl_source       (cpl_source),
    .tx_valid         (tx_valid),
    .tx_data          (tx_data),
    .tx_byte_enable   (tx_byte_enable),
    .tx_header        (tx_header),
    .tx_credit        (tx_credit),
    .rsp_valid        (rsp_valid),
    .rsp_tag          (rsp_tag),
    .rsp_retry        (rsp_retry),
    .snp_valid        (snp_valid),
    .snp_ready        (snp_ready),
    .snp_id           (snp_id),
    .snp_address      (snp_address),
    .snp_answer_valid (snp_answer_valid),
    .snp_answer_id    (snp_answer_id),
    .snp_answer_hit   (snp_answer_hit),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  pwt_fabric fabric (
    .core_clk       (core_clk),
    .in_ready       (in_ready),
    .in_valid       (in_valid),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_byte_enable (in_byte_enable),
    .in_address     (in_address),
    .in_source      (in_source)
  );

  pwt_host host (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_byte_enable (tx_byte_enable),
    .tx_header      (tx_header),
    .tx_credit      (tx_credit),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_retry      (rsp_retry)
  );

  pwt_snooper snooper (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .snp_ready        (snp_ready),
    .snp_answer_valid (snp_answer_valid),
    .snp_answer_id    (snp_answer_id),
    .snp_answer_hit   (snp_answer_hit),
    .snp_valid        (snp_valid),
    .snp_id           (snp_id),
    .snp_address      (snp_address)
  );

  pwt_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data)
  );

  pwt_scoreboard scoreboard (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_last          (in_last),
    .in_data          (in_data),
    .in_byte_enable   (in_byte_enable),
    .in_address       (in_address),
    .in_source        (in_source),
    .cpl_valid        (cpl_valid),
    .cpl_source       (cpl_source),
    .tx_valid         (tx_valid),
    .tx_data          (tx_data),
    .tx_byte_enable   (tx_byte_enable),
    .tx_header        (tx_header),
    .tx_credit        (tx_credit),
    .rsp_valid        (rsp_valid),
    .rsp_tag          (rsp_tag),
    .rsp_retry        (rsp_retry),
    .snp_valid        (snp_valid),
    .snp_ready        (snp_ready),
    .snp_id           (snp_id),
    .snp_address      (snp_address),
    .snp_answer_valid (snp_answer_valid),
    .snp_answer_id    (snp_answer_id),
    .snp_answer_hit   (snp_answer_hit)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int next_id = 1;
  pwt_random random = null;
  longint watchdog_cycles = 120000;

  // Cycle of the next core_clk edge, read between edges
  function automatic longint now();
    return scoreboard.cycle;
  endfunction

  function automatic void fail(string message);
    model.error(message);
  endfunction

  function automatic void progress(string message);
    $display("[%0d] %s: %s", now(), test_name, message);
  endfunction

  // Advance to the middle of a later core_clk cycle
  task automatic step(input int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic step_to(input longint cycle);
    while (now() < cycle)
      @(negedge core_clk);
  endtask

  // Address of a line from its upper bits, set and slice
  function automatic logic [45:0] line_address(int upper, int set, int slice);
    return (46'(upper) << 13) | (46'(set) << 8) | (46'(slice) << 6);
  endfunction

  // Fresh upper address bits, one line each
  int fresh_upper = 16'h2900;

  function automatic int next_upper();
    next_upper = fresh_upper;
    fresh_upper++;
  endfunction

  function automatic logic [45:0] wide_address(logic [32:0] upper, int set, int slice);
    return {upper, 5'(set), 2'(slice), 6'd0};
  endfunction

  function automatic logic [63:0] random_byte_enable();
    if (random.chance(60))
      return '1;
    return {random.next(), random.next()};
  endfunction

  // New line for the fabric; the host answers it as planned
  function automatic pwt_line make_line(logic [45:0] address, logic [63:0] byte_enable);
    pwt_line line = new(next_id, address, byte_enable);
    next_id++;
    return line;
  endfunction

  function automatic pwt_line send_line(logic [45:0] address, logic [63:0] byte_enable);
    pwt_line line = make_line(address, byte_enable);
    fabric.push(line);
    return line;
  endfunction

  function automatic pwt_write written(int id);
    if (!model.writes_by_id.exists(id))
      return null;
    return model.writes_by_id[id];
  endfunction

  // Wait for a write to reach a state, with a limit
  task automatic wait_sent(input int id, input int limit);
    longint start = now();
    while ((written(id) == null || written(id).first_send < 0) && now() - start < limit)
      step(1);
    if (written(id) == null || written(id).first_send < 0)
      fail($sformatf("write %0d not sent within %0d cycles", id, limit));
  endtask

  task automatic wait_completed(input int id, input int limit);
    longint start = now();
    while ((written(id) == null || written(id).cpl_time < 0) && now() - start < limit)
      step(1);
    if (written(id) == null || written(id).cpl_time < 0)
      fail($sformatf("write %0d not completed within %0d cycles", id, limit));
  endtask

  task automatic wait_snoops(input int limit);
    longint start = now();
    while ((snooper.pending() > 0 || model.snoops_pending.size() > 0) && now() - start < limit)
      step(1);
    if (snooper.pending() > 0 || model.snoops_pending.size() > 0)
      fail($sformatf("%0d snoops still open after %0d cycles", snooper.pending() + model.snoops_pending.size(),
                     limit));
  endtask

  task automatic wait_answers(input int count, input int limit);
    longint start = now();
    while (snooper.answered < count && now() - start < limit)
      step(1);
    if (snooper.answered < count)
      fail($sformatf("%0d snoop answers missing after %0d cycles", count - snooper.answered, limit));
  endtask

  task automatic wait_ready(input int limit);
    longint start = now();
    while (!(in_ready && snp_ready) && now() - start < limit)
      step(1);
    if (!(in_ready && snp_ready))
      fail($sformatf("ports not ready within %0d cycles", limit));
    step(1);
  endtask

  // Wait until every line, write and snoop has finished
  task automatic drain(input int limit);
    longint start = now();
    while (now() - start < limit) begin
      if (fabric.pending() == 0 && snooper.pending() == 0 && model.snoops_pending.size() == 0 &&
          model.open_writes() == 0)
        break;
      step(8);
    end
    if (model.open_writes() != 0 || fabric.pending() != 0 || snooper.pending() != 0)
      fail($sformatf("not drained after %0d cycles: %0d lines queued, %0d writes open, %0d snoops open", limit,
                     fabric.pending(), model.open_writes(), model.snoops_pending.size() + snooper.pending()));
    step(16);
  endtask

  // Wait for every write of a list to be sent, or completed
  task automatic wait_all_sent(input pwt_line lines[$], input int limit);
    longint start = now();
    foreach (lines[i])
      while ((written(lines[i].id) == null || written(lines[i].id).first_send < 0) && now() - start < limit)
        step(1);
    foreach (lines[i])
      if (written(lines[i].id) == null || written(lines[i].id).first_send < 0) begin
        fail($sformatf("write %0d not sent within %0d cycles", lines[i].id, limit));
        break;
      end
  endtask

  task automatic wait_all_completed(input pwt_line lines[$], input int limit);
    longint start = now();
    foreach (lines[i])
      while ((written(lines[i].id) == null || written(lines[i].id).cpl_time < 0) && now() - start < limit)
        step(1);
    foreach (lines[i])
      if (written(lines[i].id) == null || written(lines[i].id).cpl_time < 0) begin
        fail($sformatf("write %0d not completed within %0d cycles", lines[i].id, limit));
        break;
      end
  endtask

  task automatic wait_all_taken(input pwt_line lines[$], input int limit);
    longint start = now();
    foreach (lines[i])
      while (written(lines[i].id) == null && now() - start < limit)
        step(1);
    foreach (lines[i])
      if (written(lines[i].id) == null) begin
        fail($sformatf("line %0d not taken within %0d cycles", lines[i].id, limit));
        break;
      end
  endtask

  // Present one answer per cycle for a list of sent writes
  function automatic void answer_all(pwt_line lines[$], bit retry, int delay);
    foreach (lines[i])
      if (written(lines[i].id) != null && written(lines[i].id).tag >= 0)
        host.inject(written(lines[i].id).tag, retry, now() + delay + i);
  endfunction

  // Send a batch, the last lines taking every credit the block holds
  task automatic send_exhausting(input pwt_line lines[$], input int last);
    pwt_line early[$];
    pwt_line late[$];
    foreach (lines[i])
      if (i < lines.size() - last)
        early.push_back(lines[i]);
      else
        late.push_back(lines[i]);
    host.allow_credits(-1);
    foreach (early[i])
      fabric.push(early[i]);
    wait_all_sent(early, 4000);
    while (host.credits_owed() > 0)
      step(1);
    step(4);
    host.allow_credits(0);
    foreach (late[i])
      fabric.push(late[i]);
    wait_all_sent(late, 400);
    step(8);
  endtask

  // Core reset with the link, held for some cycles
  task automatic core_reset_pulse(input int cycles);
    step(1);
    core_rst_n = 1'b0;
    step(cycles);
    core_rst_n = 1'b1;
  endtask

  // Registers
  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    ring.write_register(address, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring.read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %02h (%s) reads %h, expected %h", address, what, value, expected));
  endtask

  task automatic check_config();
    expect_register(REG_BACKOFF0, model.config_value(REG_BACKOFF0), "BACKOFF0");
    expect_register(REG_BACKOFF1, model.config_value(REG_BACKOFF1), "BACKOFF1");
    expect_register(REG_BACKOFF2, model.config_value(REG_BACKOFF2), "BACKOFF2");
    expect_register(REG_BACKOFF3, model.config_value(REG_BACKOFF3), "BACKOFF3");
    expect_register(REG_TX_CREDITS, model.config_value(REG_TX_CREDITS), "TX_CREDITS");
  endtask

  // Counters are snapshots, so let them settle before reading
  task automatic check_counters();
    step(320);
    expect_register(REG_ERR_ANSWER, model.counter_value(REG_ERR_ANSWER), "ERR_ANSWER");
    expect_register(REG_ERR_OFFSET, model.counter_value(REG_ERR_OFFSET), "ERR_OFFSET");
    expect_register(REG_ERR_BEAT, model.counter_value(REG_ERR_BEAT), "ERR_BEAT");
    expect_register(REG_LINES, model.counter_value(REG_LINES), "LINES");
    expect_register(REG_RETRIES, model.counter_value(REG_RETRIES), "RETRIES");
    expect_register(REG_SNOOPS, model.counter_value(REG_SNOOPS), "SNOOPS");
    expect_register(REG_STATUS, 16'h0001, "STATUS");
    progress($sformatf("counters: %0d lines, %0d retries, %0d snoops, errors answer %0d offset %0d beat %0d",
                       model.count_lines, model.count_retries, model.count_snoops, model.count_err_answer,
                       model.count_err_offset, model.count_err_beat));
  endtask

  // Host memory against the acknowledged writes
  function automatic void check_memory();
    int lines = 0;
    foreach (model.expected_memory[line]) begin
      lines++;
      if (!host.memory.exists(line))
        fail($sformatf("host memory never written at line %h", line));
      else if (host.memory[line] !== model.expected_memory[line])
        fail($sformatf("host memory at line %h differs from the acknowledged writes", line));
    end
    foreach (host.memory[line])
      if (!model.expected_memory.exists(line))
        fail($sformatf("host memory written at line %h without an acknowledged write", line));
    progress($sformatf("host memory matches at %0d lines", lines));
  endfunction

  // Snoops one at a time with nothing else running, to measure the lookup
  task automatic probe_snoops(input int upper);
    scoreboard.probe_snoops = 1;
    for (int i = 0; i < 8; i++) begin
      int answered = snooper.answered;
      snooper.push(line_address(upper + i, (i * 7) % 32, i % 4));
      while (snooper.answered == answered)
        step(1);
      step(12);
    end
    scoreboard.probe_snoops = 0;
  endtask

  // Start of every run
  task automatic start_run();
    model = new();
    void'($value$plusargs("print_errors=%d", model.print_limit));
    random = new(seed);
    scoreboard.ring_allowance = $rtoi(READY_RING_CYCLES * RING_PERIOD_NS / period_ns) + 4;
    scoreboard.enabled = 1;
    ring.checking = 1;
    step(24);
    ring.release_reset();
    step(4);
    core_rst_n = 1'b1;
    progress("resets released");
    wait_ready(READY_CORE_CYCLES + scoreboard.ring_allowance + 8);
    progress($sformatf("ports ready %0d cycles after the core reset ended", scoreboard.in_ready_rise -
                       scoreboard.release_cycle_last));
  endtask

  // End of every run
  task automatic finish_run();
    progress("final checks");
    model.final_check();
    check_memory();
    progress($sformatf("%0d lines, %0d transmissions, %0d acknowledges, %0d retries, %0d snoops (%0d hit)",
                       model.write_count, host.transmissions, host.acknowledges, host.retries,
                       model.snoop_answers, model.snoop_hits));
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first at %s", model.errors, model.first_error);
    $finish;
  endtask

  // Steady-state rate over a window of accepted lines
  function automatic real window_rate(int first, int last);
    longint times[$] = scoreboard.lines_accepted_at;
    longint longest = 0;
    int slow = 0;
    if (times.size() <= last) begin
      fail($sformatf("only %0d lines accepted, the window needs %0d", times.size(), last + 1));
      return 99.0;
    end
    for (int i = first + 1; i <= last; i++) begin
      if (times[i] - times[i-1] > longest)
        longest = times[i] - times[i-1];
      if (times[i] - times[i-1] > 2)
        slow++;
    end
    progress($sformatf("window of %0d lines from cycle %0d: %0d cycles, %0d gaps above 2, longest %0d",
                       last - first, times[first], times[last] - times[first], slow, longest));
    return real'(times[last] - times[first]) / real'(last - first);
  endfunction

  // Sequential streams interleaved line by line at a 999-cycle round trip
  task automatic run_streams(input logic [45:0] bases[$], input int total, input int first, input int last,
                             input string figure);
    real rate;
    scoreboard.lines_accepted_at.delete();
    scoreboard.clear_tags();
    for (int i = 0; i < total; i++)
      void'(send_line(bases[i % bases.size()] + 46'(64 * (i / bases.size())), random_byte_enable()));
    progress($sformatf("%0d lines queued in %0d streams", total, bases.size()));
    for (int k = 0; fabric.pending() > 0; k++) begin
      step(150);
      if (test_name == "workload")
        snooper.push(line_address(16'h7000 + k, (k * 5) % 32, k % 4));
      if (k % 10 == 0)
        progress($sformatf("%0d lines taken, %0d acknowledged", fabric.lines_taken, host.acknowledges));
    end
    drain(3000);
    rate = window_rate(first, last);
    $display("FIGURE %s %0.3f", figure, rate);
    if (rate > 2.0)
      fail($sformatf("%s is %0.3f, above one line every two cycles", figure, rate));
  endtask

  // 1. Sustained workload
  task automatic test_workload();
    logic [45:0] bases[$];
    int tags_max = 0;
    model.strict = 1;
    progress("probing uncontended snoop misses");
    probe_snoops(16'h6000);
    progress("streaming sequential lines");
    bases.push_back(line_address(16'h0100, 0, 0));
    run_streams(bases, 2900, 700, 2700, "cycles_per_line");
    progress("probing uncontended snoop misses after the stream");
    probe_snoops(16'h6100);
    for (int s = 0; s < 4; s++)
      if (scoreboard.tags_in_slice(s) > tags_max)
        tags_max = scoreboard.tags_in_slice(s);
    if (host.round_trip_min != host.round_trip_max)
      fail($sformatf("round trip varied from %0d to %0d", host.round_trip_min, host.round_trip_max));
    if (model.probe_slices != 15)
      fail("snoop probes did not reach every slice");
    $display("FIGURE round_trip_cycles %0d", host.round_trip_max);
    $display("FIGURE tags_per_slice %0d", tags_max);
    $display("FIGURE snoop_cycles %0d", model.probe_latency_max);
    $display("FIGURE snoop_cycles_streaming %0d", scoreboard.snoop_latency_max);
    check_counters();
  endtask

  // 2. Two streams 4 KB apart
  task automatic test_interleave();
    logic [45:0] bases[$];
    model.strict = 1;

    // Add a megabyte as well, or stream A would rewrite stream B's lines after 64 lines
    bases.push_back(line_address(16'h0200, 0, 0));
    bases.push_back(line_address(16'h0200, 0, 0) + 46'h1000 + 46'h10_0000);
    run_streams(bases, 2400, 600, 2300, "interleave_cycles_per_line");
    check_counters();
  endtask

  // 3. Four streams 8 KB apart
  task automatic test_streams();
    logic [45:0] bases[$];
    model.strict = 1;

    // Add a megabyte per stream as well, so that no stream runs into the next one's lines
    for (int k = 0; k < 4; k++)
      bases.push_back(line_address(16'h0300, 0, 0) + 46'(k) * (46'h2000 + 46'h10_0000));
    run_streams(bases, 2400, 600, 2300, "streams_cycles_per_line");
    check_counters();
  endtask

  // 4. Several writes to one line, and an acknowledge on a younger write's compare
  task automatic test_same_line();
    pwt_line first[6];
    pwt_line second[6];
    pwt_line third[6];
    pwt_line fourth[6];
    int lower_way_rounds = 0;
    int offset_low = 1000;
    int offset_high = -1000;
    model.strict = 1;
    host.round_trip_low = 40;
    host.round_trip_high = 40;

    // Chains of writes to line A among lines B and C of the same set
    progress("writes to one line among other lines of its set");
    for (int r = 0; r < 6; r++) begin
      int slice = r % 4;
      int set = 3 + r;
      first[r] = send_line(line_address(16'h0100 + r, set, slice), 64'h00FF_00FF_00FF_00FF);
      host.plan(first[r].id, 30, 1);
      host.plan(first[r].id, 30, 1);
      host.plan(first[r].id, 60, 0);
      second[r] = send_line(line_address(16'h0200 + r, set, slice), '1);
      host.plan(second[r].id, 20, 0);
      third[r] = send_line(line_address(16'h0100 + r, set, slice), 64'h0F0F_0F0F_F0F0_F0F0);
      host.plan(third[r].id, 25, 1);
      host.plan(third[r].id, 40, 0);
    end
    for (int r = 0; r < 6; r++)
      wait_completed(second[r].id, 400);
    for (int r = 0; r < 6; r++) begin
      fourth[r] = send_line(line_address(16'h0100 + r, 3 + r, r % 4), 64'hFFFF_0000_FFFF_0000);
      host.plan(fourth[r].id, 30, 0);
    end
    for (int r = 0; r < 6; r++) begin
      pwt_line other = send_line(line_address(16'h0300 + r, 3 + r, r % 4), '1);
      host.plan(other.id, 20, 1);
      host.plan(other.id, 20, 0);
    end
    for (int r = 0; r < 6; r++) begin
      pwt_line last = send_line(line_address(16'h0100 + r, 3 + r, r % 4), 64'h0000_0000_0000_FF00);
      host.plan(last.id, 25, 0);
    end
    drain(4000);
    for (int r = 0; r < 6; r++)
      if (written(fourth[r].id) != null && written(third[r].id) != null &&
          way_of_tag(written(fourth[r].id).tag) < way_of_tag(written(third[r].id).tag))
        lower_way_rounds++;
    progress($sformatf("younger write held a lower way than the older one in %0d of 6 chains", lower_way_rounds));
    if (lower_way_rounds == 0)
      fail("no chain put a younger write in a lower way");

    // Acknowledge an older write around the cycle in which a younger write to its line is taken
    // Run the four slices together, two cycles apart
    progress("acknowledge swept around a same-line write's intake on every slice");
    for (int offset = -10; offset <= 16; offset++) begin
      int index = offset + 10;
      pwt_line older[$];
      pwt_line younger[$];
      longint taken;
      for (int slice = 0; slice < 4; slice++) begin
        older.push_back(send_line(line_address(16'h0400 + index, 12 + index / 4, slice), '1));
        host.plan(older[slice].id, -1, 0);
      end
      wait_all_sent(older, 200);
      step(20);
      taken = now() + 12;
      for (int slice = 0; slice < 4; slice++)
        host.inject(written(older[slice].id).tag, 0, taken + 2 + offset + 2 * slice);
      step_to(taken);
      for (int slice = 0; slice < 4; slice++) begin
        younger.push_back(send_line(older[slice].address, '1));
        host.plan(younger[slice].id, 15, 0);
      end
      wait_all_completed(younger, 300);
      foreach (younger[slice])
        if (written(younger[slice].id) != null) begin
          int achieved = int'(written(older[slice].id).ack_time - written(younger[slice].id).accept_time);
          if (achieved < offset_low)
            offset_low = achieved;
          if (achieved > offset_high)
            offset_high = achieved;
        end
    end
    progress($sformatf("acknowledges landed from %0d to %0d cycles after the younger line was taken", offset_low,
                       offset_high));
    drain(2000);
    chains_in_every_set();
    check_counters();
  endtask

  // Six writes to one line in every set of every slice
  // Writes 2 to 4 wait in ways 1 to 3, write 5 in way 0 behind way 3, and
  // write 6 in way 1 behind way 0. Some chains retry their first or second
  // write. Sixteen sets start together.
  task automatic chains_in_every_set();
    pwt_line chain[128][6];
    pwt_line lines[$];
    int retried = 0;
    model.strict = 0;
    host.round_trip_low = 40;
    host.round_trip_high = 40;
    progress("six writes to one line in every set of every slice");
    for (int group = 0; group < 8; group++) begin
      for (int member = 0; member < 16; member++) begin
        int index = group * 16 + member;
        for (int position = 0; position < 4; position++)
          chain[index][position] = send_line(line_address(16'h2000 + index, index / 4, index % 4),
                                             position == 0 ? '1 : random_byte_enable());
        if (index % 3 != 2) begin
          host.plan(chain[index][index % 3].id, 40, 1);
          retried++;
        end
      end
      for (int member = 0; member < 16; member++) begin
        int index = group * 16 + member;
        for (int position = 4; position < 6; position++)
          chain[index][position] = send_line(line_address(16'h2000 + index, index / 4, index % 4),
                                             random_byte_enable());
      end
    end
    for (int index = 0; index < 128; index++)
      for (int position = 0; position < 6; position++)
        lines.push_back(chain[index][position]);
    wait_all_completed(lines, 12000);
    for (int index = 0; index < 128; index++)
      for (int position = 1; position < 6; position++)
        if (written(chain[index][position].id) != null && written(chain[index][position - 1].id) != null &&
            written(chain[index][position].id).first_send <= written(chain[index][position - 1].id).ack_time)
          fail($sformatf("write %0d of chain %0d sent before the acknowledge of the write before it", position + 1,
                         index));
    progress($sformatf("768 chained writes completed in order, %0d chains with a retry", retried));
    model.strict = 1;
  endtask

  // The newest snoop of a line in the log
  function automatic pwt_snoop snoop_of(logic [45:0] address);
    for (int i = model.snoop_log.size() - 1; i >= 0; i--)
      if (model.snoop_log[i].line == line_of(address))
        return model.snoop_log[i];
    return null;
  endfunction

  // 5. Answers swept across a snoop's lookup
  task automatic test_snoop_race();
    string outcomes = "";
    model.strict = 1;
    write_register(REG_BACKOFF0, 16'd400);
    step(CONFIG_SETTLE);

    // Acknowledge at every offset on every slice, then reuse the freed tag
    // An acknowledge frees the write two cycles after it is presented, and the
    // compare runs three cycles after the snoop and drops ways freed until the
    // result leaves. Without contention an acknowledge up to two cycles after
    // the snoop must give a miss, and any later one a hit.
    progress("acknowledge swept from 4 cycles before to 12 after a snoop on every slice");
    for (int offset = -4; offset <= 12; offset++) begin
      int index = offset + 4;
      pwt_line writes[$];
      int answered;
      longint presented;
      for (int slice = 0; slice < 4; slice++) begin
        writes.push_back(send_line(line_address(16'h0500 + index, 2 + index, slice), '1));
        host.plan(writes[slice].id, -1, 0);
      end
      wait_all_sent(writes, 200);
      step(30);
      presented = now() + 11;
      for (int slice = 0; slice < 4; slice++)
        host.inject(written(writes[slice].id).tag, 0, presented + offset + slice);
      step_to(presented - 1);
      answered = snooper.answered;
      foreach (writes[slice])
        snooper.push(writes[slice].address);
      wait_all_completed(writes, 200);
      wait_answers(answered + 4, 300);
      foreach (writes[slice]) begin
        pwt_snoop found = snoop_of(writes[slice].address);
        int achieved;
        if (found == null || written(writes[slice].id) == null)
          continue;
        achieved = int'(written(writes[slice].id).ack_time - found.accept_time);
        if (slice == 0)
          outcomes = {outcomes, $sformatf(" %0d:%0d", achieved, found.hit)};
        if (found.hit != (achieved >= 3))
          fail($sformatf("snoop in slice %0d answered hit %0d with the acknowledge %0d cycles after it", slice,
                         found.hit, achieved));
      end
      for (int slice = 0; slice < 4; slice++) begin
        pwt_line reuse = send_line(line_address(16'h0600 + index, 2 + index, slice), '1);
        host.plan(reuse.id, 10, 1);
        host.plan(reuse.id, 10, 0);
      end
      step(16);
    end
    progress($sformatf("hit flag per acknowledge offset:%s", outcomes));

    // Retry at every offset on every slice; the write goes again at once
    outcomes = "";
    progress("retry swept from 4 cycles before to 12 after a snoop on every slice");
    for (int offset = -4; offset <= 12; offset++) begin
      int index = offset + 4;
      pwt_line writes[$];
      int answered;
      longint presented;
      for (int slice = 0; slice < 4; slice++) begin
        writes.push_back(send_line(line_address(16'h0700 + index, 2 + index, slice), '1));
        host.plan(writes[slice].id, -1, 0);
        host.plan(writes[slice].id, 30, 0);
      end
      wait_all_sent(writes, 200);
      step(30);
      presented = now() + 11;
      for (int slice = 0; slice < 4; slice++)
        host.inject(written(writes[slice].id).tag, 1, presented + offset + slice);
      step_to(presented - 1);
      answered = snooper.answered;
      foreach (writes[slice])
        snooper.push(writes[slice].address);
      wait_all_completed(writes, 300);
      wait_answers(answered + 4, 300);
      foreach (writes[slice]) begin
        pwt_write write = written(writes[slice].id);
        if (write == null)
          continue;
        if (slice == 0)
          outcomes = {outcomes, $sformatf(" %0d:%0d", offset, write.last_send - write.retry_time)};
        if (write.last_send - write.retry_time > REISSUE_SLACK)
          fail($sformatf("%s reissued %0d cycles after a retry that met a snoop", write.name(),
                         write.last_send - write.retry_time));
      end
    end
    progress($sformatf("reissue delays after the retry:%s", outcomes));
    drain(3000);
    snoop_stream_reads();

    snoop_at_grant();
    snoop_every_tag();
    check_counters();
  endtask

  // Snoop around a new write's grant, retry after its first beat
  // Whenever the snoop found the write, the retry must send it again at once.
  task automatic snoop_at_grant();
    string outcomes = "";
    progress("snoop swept across a new write's grant, retried after its first beat");
    for (int offset = 0; offset <= 12; offset++) begin
      pwt_line writes[$];
      bit retried[4];
      int answered = snooper.answered;
      longint base = now() + 4;
      longint start = now();
      for (int slice = 0; slice < 4; slice++) begin
        writes.push_back(make_line(line_address(16'h2100 + offset, 8 + offset, slice), '1));
        host.plan(writes[slice].id, -1, 0);
        host.plan(writes[slice].id, 20, 0);
        retried[slice] = 0;
      end

      // Offer each line alone, its snoop some cycles after it
      for (int slice = 0; slice < 4; slice++) begin
        step_to(base + 24 * slice);
        fabric.push(writes[slice]);
        step_to(base + 24 * slice + offset);
        snooper.push(writes[slice].address);
      end

      // Retry each write as soon as its first beat has been seen
      while (now() - start < 400 && !(retried[0] && retried[1] && retried[2] && retried[3])) begin
        foreach (writes[slice])
          if (!retried[slice] && written(writes[slice].id) != null && written(writes[slice].id).first_send >= 0) begin
            host.inject(written(writes[slice].id).tag, 1, now() + 1);
            retried[slice] = 1;
          end
        step(1);
      end
      wait_all_completed(writes, 600);
      wait_answers(answered + 4, 600);
      foreach (writes[slice]) begin
        pwt_write write = written(writes[slice].id);
        pwt_snoop found = snoop_of(writes[slice].address);
        if (write == null || found == null)
          continue;
        if (slice == 0)
          outcomes = {outcomes, $sformatf(" %0d:%0d", int'(found.accept_time - write.first_beat_time), found.hit)};
        if (found.hit && write.last_send - write.retry_time > REISSUE_SLACK)
          fail($sformatf("%s found by a snoop, reissued %0d cycles after its retry", write.name(),
                         write.last_send - write.retry_time));
      end
    end
    progress($sformatf("hit flag per snoop offset from the first beat:%s", outcomes));
    drain(2000);
  endtask

  // Snoop-wait retries and promotions on every tag
  // The first pass snoops writes in flight and then retries them, the second
  // snoops them in backoff. Either way the write must go again at once. The
  // backoff of 600 cycles stands out and keeps the class queues from filling.
  task automatic snoop_every_tag();
    for (int c = 0; c < 4; c++)
      write_register(8'(c), 16'd600);
    step(CONFIG_SETTLE);
    for (int pass = 0; pass < 2; pass++) begin
      pwt_line lines[$];
      int hits = model.snoop_hits;
      progress(pass == 0 ? "snoop, then retry, on every tag" : "retry, then snoop, on every tag");
      for (int i = 0; i < 512; i++) begin
        pwt_line line = send_line(line_address(16'h2200 + 16 * pass + i / 128, (i / 4) % 32, i % 4), '1);
        host.plan(line.id, -1, 0);
        host.plan(line.id, 20, 0);
        lines.push_back(line);
      end
      wait_all_sent(lines, 3000);
      step(30);
      for (int batch = 0; batch < 32; batch++) begin
        pwt_line group[$] = lines[batch * 16 : batch * 16 + 15];
        if (pass == 0) begin
          foreach (group[i])
            snooper.push(group[i].address);
          while (snooper.pending() > 0)
            step(1);
          step(SNOOP_CONTENDED_LOOKUP + 12);
          answer_all(group, 1, 2);
        end else begin
          answer_all(group, 1, 2);
          step(24);
          foreach (group[i])
            snooper.push(group[i].address);
        end
        wait_all_completed(group, 600);
        wait_snoops(400);
        if (batch % 8 == 7)
          progress($sformatf("%0d tags done", (batch + 1) * 16));
      end
      if (model.snoop_hits - hits != 512)
        fail($sformatf("%0d of 512 snoops on held writes answered hit", model.snoop_hits - hits));
    end
    drain(2000);
  endtask

  // Snoop stream to one slice
  // While stream_slice names a slice, one snoop is offered in every cycle, each
  // to a line of that slice with a random set and random upper bits. Address
  // bit 45 is set, which no write of this run uses, so every snoop must miss.
  int stream_slice = -1;
  int stream_offered = 0;
  int stream_ready_low = 0;

  always @(negedge core_clk)
    if (stream_slice >= 0) begin
      if (!snp_ready)
        stream_ready_low++;
      if (snooper.pending() < 2) begin
        snooper.push(wide_address({1'b1, 32'(random.next())}, random.range(0, 31), stream_slice));
        stream_offered++;
      end
    end

  // Line reads of each slice under a snoop in every cycle
  // A woken or released write is staged by a line read, which a snoop in
  // every cycle must not hold off. A write retried 20 cycles after its first
  // beat must be reissued within its BACKOFF0 window, and a write blocked
  // behind the one before it on its line must be sent within 24 cycles of
  // that write's acknowledge. Each wait gives up after 800 cycles.
  task automatic snoop_stream_reads();
    int backoff = 100;
    int release_limit = 24;
    int wait_limit = 800;
    int answered = snooper.answered;
    int hits = snooper.hits;
    int offered = stream_offered;
    int ready_low = stream_ready_low;
    progress($sformatf("a snoop in every cycle to each slice in turn, BACKOFF0 %0d, TX_CREDITS 64, credit delay 3",
                       backoff));

    // Load the credits with a core reset
    write_register(REG_BACKOFF0, 16'(backoff));
    write_register(REG_TX_CREDITS, 16'd64);
    core_reset_pulse(6);
    wait_ready(READY_CORE_CYCLES + scoreboard.ring_allowance + 8);
    host.credit_delay = 3;
    step(CONFIG_SETTLE);

    for (int slice = 0; slice < 4; slice++) begin
      pwt_line write;
      pwt_line older;
      pwt_line younger;
      pwt_write reissued;
      pwt_write released;
      pwt_write acknowledged;
      longint start;
      longint delay;
      string reissue_seen = "no reissue";
      string release_seen = "no release";

      // Send a write during the stream and retry it
      stream_slice = slice;
      step(40);
      write = send_line(line_address(next_upper(), 9 + slice, slice), '1);
      host.plan(write.id, 20, 1);
      host.plan(write.id, 20, 0);
      wait_sent(write.id, 200);
      reissued = written(write.id);
      start = now();
      while (reissued != null && reissued.sends < 2 && now() - start < wait_limit)
        step(1);

      // Time the reissue from the retry on rsp_* to its first beat on tx_*
      if (reissued == null || reissued.retry_time < 0)
        fail($sformatf("bench: write %0d in slice %0d never retried", write.id, slice));
      else if (reissued.sends < 2)
        fail($sformatf("%s not reissued within %0d cycles of its retry, with a snoop in every cycle",
                       reissued.name(), now() - reissued.retry_time));
      else begin
        delay = reissued.last_send - reissued.retry_time;
        reissue_seen = $sformatf("reissue %0d cycles after the retry", delay);
        if (delay < backoff || delay > backoff + REISSUE_SLACK)
          fail($sformatf("%s reissued %0d cycles after its retry with a snoop in every cycle, allowed %0d to %0d",
                         reissued.name(), delay, backoff, backoff + REISSUE_SLACK));
      end
      stream_slice = -1;
      wait_completed(write.id, 2000);
      wait_snoops(400);

      // Block a write behind another of its line, and stream once the first is sent
      older = send_line(line_address(next_upper(), 17 + slice, slice), '1);
      younger = send_line(older.address, '1);
      host.plan(older.id, 600, 0);
      host.plan(younger.id, 20, 0);
      wait_sent(older.id, 200);
      stream_slice = slice;
      wait_completed(older.id, 800);
      acknowledged = written(older.id);
      released = written(younger.id);
      start = now();
      while (released != null && released.first_send < 0 && now() - start < wait_limit)
        step(1);

      // Time the release from the acknowledge on rsp_* to the first beat on tx_*
      if (acknowledged == null || released == null || acknowledged.ack_time < 0)
        fail($sformatf("bench: writes %0d and %0d in slice %0d not taken and acknowledged", older.id, younger.id,
                       slice));
      else if (released.first_send < 0)
        fail($sformatf("%s not sent within %0d cycles of the acknowledge before it, with a snoop in every cycle",
                       released.name(), now() - acknowledged.ack_time));
      else begin
        delay = released.first_send - acknowledged.ack_time;
        release_seen = $sformatf("release %0d cycles after the acknowledge", delay);
        if (delay > release_limit)
          fail($sformatf("%s sent %0d cycles after the acknowledge before it with a snoop in every cycle, allowed %0d",
                         released.name(), delay, release_limit));
      end
      stream_slice = -1;
      wait_completed(younger.id, 2000);
      wait_snoops(400);
      progress($sformatf("slice %0d: %s, %s", slice, reissue_seen, release_seen));
    end

    // Check that every stream snoop missed and none was refused
    progress($sformatf("%0d stream snoops, %0d answered, %0d hits, snp_ready low in %0d stream cycles",
                       stream_offered - offered, snooper.answered - answered, snooper.hits - hits,
                       stream_ready_low - ready_low));
    if (snooper.answered - answered != stream_offered - offered)
      fail($sformatf("%0d of %0d stream snoops answered", snooper.answered - answered, stream_offered - offered));
    if (snooper.hits != hits)
      fail($sformatf("%0d stream snoops to lines without a write answered hit", snooper.hits - hits));
    if (stream_ready_low != ready_low)
      fail($sformatf("snp_ready low in %0d cycles of the snoop stream", stream_ready_low - ready_low));

    // Restore the run's backoff and credits
    host.credit_delay = 1;
    write_register(REG_BACKOFF0, 16'd400);
    write_register(REG_TX_CREDITS, 16'd16);
    core_reset_pulse(6);
    wait_ready(READY_CORE_CYCLES + scoreboard.ring_allowance + 8);
    step(CONFIG_SETTLE);
  endtask

  // 6. Snoop table full, answers due together, and snoop backlogs in every slice
  task automatic test_snoop_table();
    pwt_line writes[4];
    model.strict = 1;

    // Fill the table with hitting snoops, misses mixed in
    progress("filling the snoop table");
    for (int k = 0; k < 4; k++) begin
      writes[k] = send_line(line_address(16'h0800 + k, 20, k), '1);
      host.plan(writes[k].id, -1, 0);
    end
    for (int k = 0; k < 4; k++)
      wait_sent(writes[k].id, 200);
    step(30);
    for (int i = 0; i < 24; i++)
      if (i % 6 == 5)
        snooper.push(line_address(16'h0900 + i, 21, i % 4));
      else
        snooper.push(writes[i % 4].address);
    step(80);
    progress($sformatf("%0d snoops held, %0d waiting to be taken", model.snoops_pending.size(), snooper.pending()));
    if (model.max_snoops_held != SNOOP_ENTRIES)
      fail($sformatf("snoop table held at most %0d snoops", model.max_snoops_held));
    if (snooper.pending() == 0 || snp_ready)
      fail("snp_ready still high with the table full");
    for (int k = 0; k < 4; k++)
      host.inject(written(writes[k].id).tag, 0, now() + 3);
    wait_snoops(400);

    // Several snoops released by one acknowledge, with a miss swept across their answers
    progress("three snoops released together, a miss swept across them");
    for (int offset = -10; offset <= 4; offset++) begin
      int index = offset + 10;
      pwt_line write = send_line(line_address(16'h0A00 + index, 24 + index % 8, index % 4), '1);
      longint acknowledge;
      host.plan(write.id, -1, 0);
      wait_sent(write.id, 200);
      step(30);
      for (int i = 0; i < 3; i++)
        snooper.push(write.address);
      step(12);
      acknowledge = now() + 10;
      host.inject(written(write.id).tag, 0, acknowledge);
      step_to(acknowledge + offset - 1);
      snooper.push(line_address(16'h0B00 + index, 25, (index + 1) % 4));
      wait_snoops(200);
    end

    // Snoops in every cycle to each slice while its lines arrive back to back
    host.round_trip_low = 100;
    host.round_trip_high = 100;
    for (int slice = 0; slice < 4; slice++)
      snoop_backlog(slice);
    drain(3000);
    progress($sformatf("most snoops held at once: %0d, slowest contended miss %0d cycles", model.max_snoops_held,
                       scoreboard.snoop_latency_max));
    check_counters();
  endtask

  // Snoop backlog in one slice
  // Four held writes carry complementary patterns in address bits [45:13],
  // two with bit 45 at 0 and two at 1. Every snoop names a held line, which
  // any changed address bit turns into a miss, or its twin with bit 45
  // inverted, which a changed bit 45 turns into a hit.
  task automatic snoop_backlog(input int slice);
    logic [32:0] patterns[4] = '{33'h0_AAAA_AAAA, 33'h1_5555_5555, 33'h0_F0F0_F0F0, 33'h1_0F0F_0F0F};
    progress($sformatf("snoop backlog in slice %0d during back-to-back lines", slice));
    for (int round = 0; round < 4; round++) begin
      pwt_line targets[$];
      logic [45:0] held[4];
      for (int t = 0; t < 4; t++) begin
        held[t] = wide_address(patterns[t] ^ 33'(round * 5), 8 * (t % 2) + 2 * round + 1 + 16 * (t / 2), slice);
        targets.push_back(send_line(held[t], '1));
        host.plan(targets[t].id, -1, 0);
      end
      wait_all_sent(targets, 200);
      step(30);

      // Stream lines into the even sets, then snoop in every cycle
      for (int i = 0; i < 32; i++)
        void'(send_line(line_address(16'h2400 + 16 * slice + 4 * round + i / 16, 2 * (i % 16), slice), '1));
      step(8);
      for (int j = 0; j < 16; j++) begin
        int t = (j + round) % 4;
        bit hit = ((j / 4) + t + round) % 2 == 0;
        snooper.push(hit ? held[t] : held[t] ^ (46'h1 << 45));
      end
      while (snooper.pending() > 0)
        step(1);
      step(100);
      answer_all(targets, 0, 2);
      wait_snoops(600);
    end
  endtask

  // 7. Core reset alone
  task automatic test_core_reset();
    pwt_line split;
    pwt_line early;
    int taken;
    model.strict = 0;
    host.round_trip_low = 300;
    host.round_trip_high = 300;

    // Reset with tags in flight, snoops waiting and credits out
    progress("core reset in mid-traffic");
    for (int i = 0; i < 150; i++)
      void'(send_line(line_address(16'h0E00, 0, 0) + 46'(64 * i), '1));
    step(60);
    host.credit_stall_until = now() + 100000;
    step(60);
    for (int i = 0; i < 6; i++)
      snooper.push(line_address(16'h0E00, 0, 0) + 46'(64 * i));
    step(12);
    progress($sformatf("%0d writes open, %0d snoops held, %0d credits out", model.open_writes(),
                       model.snoops_pending.size(), model.beats_sent - model.credits_returned));
    core_reset_pulse(6);
    wait_ready(READY_CORE_CYCLES + scoreboard.ring_allowance + 8);
    progress($sformatf("ready %0d cycles after the reset", scoreboard.in_ready_rise - scoreboard.release_cycle_last));
    drain(4000);
    check_counters();

    // Reset between the two beats of a line
    progress("core reset between the two beats of a line");
    host.round_trip_low = 40;
    host.round_trip_high = 40;
    split = make_line(line_address(16'h0F00, 1, 1), '1);
    split.gap_between = 40;
    taken = fabric.beats_taken;
    fabric.push(split);
    while (fabric.beats_taken == taken)
      step(1);
    step(4);
    core_reset_pulse(5);
    wait_ready(READY_CORE_CYCLES + scoreboard.ring_allowance + 8);
    for (int i = 0; i < 10; i++)
      void'(send_line(line_address(16'h0F01, i, i % 4), random_byte_enable()));
    drain(2000);
    if (model.count_err_beat != 1)
      fail($sformatf("the second beat after the reset counted %0d times", model.count_err_beat));
    check_counters();

    // Beat and snoop offered in the first cycle of readiness
    progress("beat and snoop waiting through a core reset");
    step(1);
    core_rst_n = 1'b0;
    step(3);
    early = send_line(line_address(16'h0F02, 2, 2), '1);
    snooper.push(line_address(16'h0F03, 3, 3));
    step(6);
    core_rst_n = 1'b1;
    wait_ready(READY_CORE_CYCLES + scoreboard.ring_allowance + 8);
    step(2);
    if (written(early.id) == null || written(early.id).first_beat_time != scoreboard.in_ready_rise)
      fail($sformatf("line offered through the reset not taken in the first ready cycle %0d",
                     scoreboard.in_ready_rise));
    if (snooper.last_accept != scoreboard.snp_ready_rise)
      fail($sformatf("snoop taken in cycle %0d, snp_ready rose in cycle %0d", snooper.last_accept,
                     scoreboard.snp_ready_rise));
    drain(1000);
    check_counters();
    startup_order();
  endtask

  // Start-up order of the interface
  // Both resets are asserted, the ring is released and configured while the
  // core is held, and then the core and the link leave reset together. The
  // ring node begins a set with its reset values as it leaves reset and holds
  // it until the core answers, so the core must take its credit count from the
  // later set that carries the writes. A write offered through the reset is
  // retried once in every class, so the first retries after readiness show
  // which backoffs the scheduler holds.
  task automatic startup_order();
    int backoff[4] = '{180, 120, 240, 300};
    int credits = 8;
    pwt_line probe;
    pwt_write write;
    longint delays[$];
    longint ready_cycles;
    longint start;
    real ready_ns;
    real limit_ns;
    int recorded = 1;
    string reissues = "";
    bit saved = model.strict;

    // Assert both resets
    progress("start-up order: core and ring reset together");
    step(1);
    core_rst_n = 1'b0;
    ring.hold_reset(4);
    step(20);

    // Release the ring and configure it with the core held
    ring.release_reset();
    progress("ring released, configuring with the core held in reset");
    for (int c = 0; c < 4; c++)
      write_register(8'(c), 16'(backoff[c]));
    write_register(REG_TX_CREDITS, 16'(credits));
    check_config();

    // Offer a write through the reset and plan one retry in every class
    model.strict = 1;
    host.round_trip_low = 40;
    host.round_trip_high = 40;
    probe = send_line(line_address(16'h3400, 5, 1), '1);
    for (int c = 0; c < 4; c++)
      host.plan(probe.id, 20, 1);
    host.plan(probe.id, 20, 0);
    step(8);

    // Release the core and the link together
    core_rst_n = 1'b1;
    model.max_unanswered_beats = 0;

    // Time both ready outputs from the release, half a cycle before the first edge
    start = now();
    while (!(scoreboard.in_ready_seen && scoreboard.snp_ready_seen) && now() - start < 1000)
      step(1);
    limit_ns = real'(READY_CORE_CYCLES) * period_ns + real'(READY_RING_CYCLES) * RING_PERIOD_NS;
    if (!(scoreboard.in_ready_seen && scoreboard.snp_ready_seen))
      fail($sformatf("ports not ready within 1000 cycles of the start-up order's core reset, the limit is %.1f ns",
                     limit_ns));
    else begin
      ready_cycles = scoreboard.in_ready_rise > scoreboard.snp_ready_rise ? scoreboard.in_ready_rise :
                     scoreboard.snp_ready_rise;
      ready_cycles -= scoreboard.release_cycle_last;
      ready_ns = (real'(ready_cycles) + 0.5) * period_ns;
      progress($sformatf("in_ready %0d and snp_ready %0d cycles after the core reset, %.1f ns of %.1f ns",
                         scoreboard.in_ready_rise - scoreboard.release_cycle_last,
                         scoreboard.snp_ready_rise - scoreboard.release_cycle_last, ready_ns, limit_ns));
      if (ready_ns > limit_ns)
        fail($sformatf("ports ready %.1f ns after the core reset of the start-up order, the limit is %.1f ns",
                       ready_ns, limit_ns));
    end
    step(1);

    // Measure each reissue of the probe against its class
    start = now();
    while (recorded < 5 && now() - start < 3000) begin
      step(1);
      write = written(probe.id);
      if (write != null && write.sends > recorded) begin
        delays.push_back(write.last_send - write.retry_time);
        recorded = write.sends;
      end
    end
    wait_completed(probe.id, 400);
    foreach (delays[c])
      reissues = {reissues, $sformatf(" %0d of %0d", delays[c], backoff[c])};
    progress($sformatf("reissue delays against the backoffs written:%s", reissues));
    if (delays.size() != 4)
      fail($sformatf("start-up probe reissued %0d times, expected 4", delays.size()));
    foreach (delays[c])
      if (delays[c] < backoff[c] || delays[c] > backoff[c] + REISSUE_SLACK)
        fail($sformatf("retry %0d after start-up reissued after %0d cycles, BACKOFF%0d was written %0d", c + 1,
                       delays[c], c, backoff[c]));
    model.strict = saved;

    // Withhold every credit and count the beats that the block sends
    progress($sformatf("every credit withheld, TX_CREDITS written %0d", credits));
    while (host.credits_owed() > 0)
      step(1);
    host.allow_credits(0);
    start = model.beats_sent;
    for (int i = 0; i < 40; i++)
      void'(send_line(line_address(16'h3500, i / 4, i % 4), '1));
    step(600);
    progress($sformatf("%0d beats sent with every credit withheld", model.beats_sent - start));
    if (model.beats_sent - start != credits)
      fail($sformatf("%0d beats sent on TX_CREDITS %0d written before the core left reset, expected %0d",
                     model.beats_sent - start, credits, credits));
    host.allow_credits(-1);
    drain(4000);
    progress($sformatf("at most %0d beats unanswered by credits since the start-up", model.max_unanswered_beats));
    if (model.max_unanswered_beats > credits)
      fail($sformatf("%0d beats unanswered by credits, TX_CREDITS is %0d", model.max_unanswered_beats, credits));
    check_config();
    check_counters();
  endtask

  // One write retried once on a quiet link, reissued within its backoff window
  task automatic quiet_retry(input logic [45:0] address, input string what);
    pwt_line write = send_line(address, '1);
    bit saved = model.strict;
    model.strict = 1;
    host.plan(write.id, 20, 1);
    host.plan(write.id, 20, 0);
    wait_completed(write.id, 6000);
    if (written(write.id) != null)
      progress($sformatf("%s: reissued %0d cycles after the retry", what,
                         written(write.id).last_send - written(write.id).retry_time));
    model.strict = saved;
  endtask

  // Quiet retry returning its reissue delay
  task automatic quiet_retry_delay(input logic [45:0] address, output longint delay);
    pwt_line write = send_line(address, '1);
    bit saved = model.strict;
    model.strict = 1;
    host.plan(write.id, 20, 1);
    host.plan(write.id, 20, 0);
    wait_completed(write.id, 2000);
    delay = -1;
    if (written(write.id) != null)
      delay = written(write.id).last_send - written(write.id).retry_time;
    model.strict = saved;
  endtask

  // Two configuration writes back to back on the ring
  // The second write lands while the first set is still being acknowledged,
  // so its set must wait until the acknowledge has fallen. Request and
  // acknowledge each cross a two-stage synchronizer twice per set, which puts
  // six ring cycles between the two requests, and the check allows one less.
  // Retries every other cycle show when each BACKOFF0 value reaches the
  // scheduler. The values rise so that the class queue stays in due order.
  task automatic back_to_back_sets();
    pwt_line lines[$];
    longint anchor;
    longint first_seen = -1;
    longint second_seen = -1;
    int level = 0;
    bit saved = model.strict;
    string levels = "";
    progress("two configuration writes back to back");
    model.strict = 0;
    write_register(REG_BACKOFF0, 16'd100);
    step(CONFIG_SETTLE);
    for (int i = 0; i < 96; i++) begin
      pwt_line line = send_line(line_address(16'h3100 + i / 128, (i / 4) % 32, i % 4), '1);
      host.plan(line.id, -1, 0);
      host.plan(line.id, 400, 0);
      lines.push_back(line);
    end
    wait_all_sent(lines, 1000);
    step(20);

    // Retry around both sets, then write BACKOFF0 200 and 300
    @(posedge ring_clk);
    anchor = now();
    foreach (lines[i])
      host.inject(written(lines[i].id).tag, 1, anchor + 20 + 2 * i);
    ring.write_pair(REG_BACKOFF0, 16'd200, REG_BACKOFF0, 16'd300);
    wait_all_completed(lines, 3000);

    // Find the first retry that took each new value
    foreach (lines[i]) begin
      pwt_write write = written(lines[i].id);
      longint delay;
      int seen;
      if (write == null)
        continue;
      delay = write.last_send - write.retry_time;
      seen = delay < 160 ? 0 : delay < 260 ? 1 : 2;
      levels = {levels, $sformatf("%0d", seen)};
      if (seen < level)
        fail($sformatf("%s retried at %0d took an older BACKOFF0 than the retry before it", write.name(),
                       write.retry_time));
      if (seen >= 1 && first_seen < 0)
        first_seen = write.retry_time;
      if (seen == 2 && second_seen < 0)
        second_seen = write.retry_time;
      if (seen > level)
        level = seen;
    end
    progress($sformatf("BACKOFF0 per retry: %s", levels));
    if (first_seen < 0 || second_seen < 0)
      fail("bench: the retries did not span both configuration sets");
    else begin
      progress($sformatf("the second set reached the scheduler %0d cycles after the first", second_seen -
                         first_seen));
      if (real'(second_seen - first_seen) * period_ns < 5.0 * RING_PERIOD_NS)
        fail($sformatf("second configuration set %0d cycles after the first, inside one four-phase handshake",
                       second_seen - first_seen));
    end
    model.strict = saved;
  endtask

  // Ring resets alone in mid-traffic, each released 1 to 300 ps after an edge
  // Every phase has a read, a write and a frame for another node from cycle 1,
  // and a frame that is on the ring as the reset rises, started inside the
  // reset with one to three of its bytes. The reset lasts one to six cycles.
  task automatic release_frames();
    real delays[4] = '{0.001, 0.050, 0.150, 0.300};
    logic [7:0] others[4] = '{8'h85, 8'hC2, 8'hBF, 8'hC0};
    int line_count = 0;
    int quiet = 0;
    int taken = fabric.lines_taken;
    progress("ring resets released 1 to 300 ps after an edge, frames from cycle 1");
    foreach (delays[k]) begin
      logic [7:0] address = 8'(k);
      logic [15:0] value = 16'h0100 * 16'(k + 1) + 16'h0023;
      int ahead = k < 2 ? 1 : k;
      for (int kind = 0; kind < 4; kind++) begin
        int hold = 1 + (4 * k + kind) % 6;
        int taken_before;

        // Keep lines queued so that the core never goes quiet
        while (fabric.pending() < 96) begin
          void'(send_line(line_address(16'h1400, 0, 0) + 46'(64 * line_count), random_byte_enable()));
          line_count++;
        end
        taken_before = fabric.lines_taken;

        // Release with one frame, then read back what it addressed
        case (kind)
          0: ring.reset_with_frame(hold, delays[k], 1, '{8'h81, address, 8'h00, 8'h00});
          1: begin
            ring.reset_with_frame(hold, delays[k], 1, '{8'hC1, address, value[15:8], value[7:0]});
            expect_register(address, value, "written in cycle 1 after a ring reset");
          end
          2: ring.reset_with_frame(hold, delays[k], 1, '{others[k], 8'h02, 8'h12, 8'h34});
          default: begin
            if (k % 2 == 0)
              ring.reset_with_frame(hold, delays[k], 1 - ahead, '{8'hC1, address, 8'hAB, 8'hCD});
            else
              ring.reset_with_frame(hold, delays[k], 1 - ahead, '{8'h81, address, 8'h5A, 8'hA5});
            expect_register(address, model.config_value(address), "after a frame that started in ring reset");
          end
        endcase
        if (fabric.lines_taken == taken_before)
          quiet++;
      end
      progress($sformatf("released %0d ps after the edge: %0d bytes and %0d idle cycles compared so far",
                         $rtoi(delays[k] * 1000.0 + 0.5), ring.release_bytes, ring.release_idle));
    end
    progress($sformatf("%0d lines taken across the ring resets", fabric.lines_taken - taken));
    if (quiet != 0)
      fail($sformatf("bench: no line taken through %0d of the ring resets", quiet));
    check_config();
  endtask

  // 8. Ring reset alone and register access
  task automatic test_ring_reset();
    logic [15:0] value;
    back_to_back_sets();
    progress("programming credits and backoffs");
    write_register(REG_TX_CREDITS, 16'd8);
    write_register(REG_BACKOFF0, 16'd100);
    write_register(REG_BACKOFF1, 16'd300);
    write_register(REG_BACKOFF2, 16'd500);
    write_register(REG_BACKOFF3, 16'd700);
    check_config();
    core_reset_pulse(6);
    wait_ready(READY_CORE_CYCLES + scoreboard.ring_allowance + 8);
    if (model.credit_limit != 8)
      fail("bench: credit limit not reloaded");
    step(CONFIG_SETTLE);
    quiet_retry(line_address(16'h1000, 0, 0), "programmed BACKOFF0 100");

    // Ring reset with lines flowing through an eight-beat link buffer
    progress("ring reset in mid-traffic");
    model.strict = 0;
    host.round_trip_low = 150;
    host.round_trip_high = 150;
    host.credit_delay = 4;
    for (int i = 0; i < 400; i++)
      void'(send_line(line_address(16'h1100, 0, 0) + 46'(64 * i), random_byte_enable()));
    step(200);
    ring.reset_pulse(3);
    progress("frame in the second ring cycle after the reset");
    expect_register(REG_BACKOFF0, 16'd64, "BACKOFF0 after ring reset");
    check_config();
    step(150);
    release_frames();
    progress("TX_CREDITS rewritten in mid-traffic");
    write_register(REG_TX_CREDITS, 16'd16);
    drain(6000);
    progress($sformatf("at most %0d beats unanswered by credits", model.max_unanswered_beats));
    if (model.max_unanswered_beats > 8)
      fail("link received more beats than its eight credits");
    host.credit_delay = 1;
    step(CONFIG_SETTLE);
    quiet_retry(line_address(16'h1000, 1, 1), "BACKOFF0 back at 64");

    // Register access
    progress("register reads and writes");
    write_register(REG_BACKOFF1, 16'h1234);
    expect_register(REG_BACKOFF1, 16'h1234, "BACKOFF1");
    write_register(REG_TX_CREDITS, 16'h0A10);
    expect_register(REG_TX_CREDITS, 16'h0010, "TX_CREDITS upper bits");
    write_register(REG_ERR_ANSWER, 16'h5555);
    write_register(8'h05, 16'h7777);
    expect_register(8'h05, 16'h0000, "unused 05");
    expect_register(8'h07, 16'h0000, "unused 07");
    expect_register(8'h0B, 16'h0000, "unused 0B");
    expect_register(8'h10, 16'h0000, "unused 10");
    expect_register(8'hFF, 16'h0000, "unused FF");

    // Frames that must pass unchanged and do nothing
    progress("frames for other nodes, responses and cut frames");
    ring.frame(8'hC2, REG_BACKOFF2, 16'h0BAD, 4, value);
    ring.frame(8'h80, REG_BACKOFF0, 16'h1111, 4, value);
    ring.frame(8'h41, REG_BACKOFF0, 16'h0001, 4, value);
    ring.frame(8'hC1, REG_BACKOFF3, 16'h0123, 3, value);
    ring.frame(8'hC1, REG_BACKOFF3, 16'h0124, 2, value);
    ring.frame_into_reset(REG_BACKOFF2, 16'h0777);
    check_config();
    check_counters();
    progress($sformatf("%0d ring frames judged, %0d cut short", ring.frames_checked, ring.frames_cut));
  endtask

  // 9. Offsets, answers for tags not in flight, stray beats
  task automatic test_errors();
    pwt_line offset_lines[3];
    pwt_line follower;
    pwt_line backoff_write;
    pwt_line ready_write;
    pwt_line doubled;
    pwt_line retried_then_acked;
    pwt_line lone;
    pwt_line replaced;
    int ready_tag;
    longint retry_at;
    model.strict = 1;
    write_register(REG_BACKOFF0, 16'd500);
    step(CONFIG_SETTLE);

    // Nonzero offsets on intake and on a snoop
    progress("address offsets");
    host.round_trip_low = 120;
    host.round_trip_high = 120;
    offset_lines[0] = send_line(line_address(16'h1200, 4, 0) | 46'h04, '1);
    offset_lines[1] = send_line(line_address(16'h1201, 5, 1) | 46'h3F, '1);
    offset_lines[2] = send_line(line_address(16'h1202, 6, 2) | 46'h20, 64'hFFFF_FFFF_0000_0000);
    follower = send_line(line_address(16'h1200, 4, 0), 64'h0000_0000_FFFF_FFFF);
    wait_sent(offset_lines[1].id, 200);
    step(40);
    snooper.push(line_address(16'h1201, 5, 1) | 46'h11);
    drain(1000);
    if (model.snoop_hits != 1)
      fail("snoop with an offset did not find its write");

    // Answers for a free tag
    progress("answers for free, ready and backoff tags");
    host.inject(make_tag(3, 2, 30), 0, now() + 2);
    host.inject(make_tag(3, 2, 30), 1, now() + 4);
    step(10);

    // Answers while the write waits in backoff
    backoff_write = send_line(line_address(16'h1203, 7, 3), '1);
    host.plan(backoff_write.id, 20, 1);
    host.plan(backoff_write.id, 20, 0);
    wait_sent(backoff_write.id, 200);
    while (written(backoff_write.id).state != WRITE_BACKOFF)
      step(1);
    retry_at = written(backoff_write.id).retry_time;
    host.inject(written(backoff_write.id).tag, 0, retry_at + 100);
    host.inject(written(backoff_write.id).tag, 1, retry_at + 110);

    // Answers while the write waits for credits
    step(20);
    host.credit_stall_until = now() + 100000;
    for (int i = 0; i < 8; i++)
      void'(send_line(line_address(16'h1204, 8 + i, i % 4), '1));
    step(60);
    ready_write = send_line(line_address(16'h1205, 20, 1), '1);
    ready_tag = make_tag(1, 0, 20);
    step(40);
    if (written(ready_write.id) == null || written(ready_write.id).first_send >= 0)
      fail("write did not wait for credits");
    host.inject(ready_tag, 0, now() + 2);
    host.inject(ready_tag, 1, now() + 3);
    step(20);
    host.credit_stall_until = 0;
    drain(2000);

    // A second answer after the first
    progress("second answers for one transmission");
    doubled = send_line(line_address(16'h1206, 21, 2), '1);
    host.plan(doubled.id, -1, 0);
    wait_sent(doubled.id, 200);
    step(20);
    host.inject(written(doubled.id).tag, 0, now() + 2);
    host.inject(written(doubled.id).tag, 1, now() + 3);
    host.inject(written(doubled.id).tag, 0, now() + 5);
    retried_then_acked = send_line(line_address(16'h1207, 22, 3), '1);
    host.plan(retried_then_acked.id, -1, 0);
    host.plan(retried_then_acked.id, 20, 0);
    wait_sent(retried_then_acked.id, 200);
    step(20);
    host.inject(written(retried_then_acked.id).tag, 1, now() + 2);
    host.inject(written(retried_then_acked.id).tag, 0, now() + 3);
    drain(2000);

    // Stray beats at the intake
    progress("lone second beat and a replaced first beat");
    lone = make_line(line_address(16'h1208, 9, 0), '1);
    lone.last_only = 1;
    fabric.push(lone);
    replaced = make_line(line_address(16'h1209, 10, 1), '1);
    replaced.first_only = 1;
    fabric.push(replaced);
    void'(send_line(line_address(16'h120A, 11, 2), '1));
    void'(send_line(line_address(16'h120B, 12, 3), '1));
    drain(1000);
    if (model.count_err_answer != 9 || model.count_err_offset != 3 || model.count_err_beat != 2)
      fail($sformatf("error counts %0d answer, %0d offset, %0d beat; the run made 9, 3 and 2",
                     model.count_err_answer, model.count_err_offset, model.count_err_beat));
    check_counters();
  endtask

  // 10. Backoff classes, spilling, stale entries and retry storms
  task automatic test_backoff();
    pwt_line writes[4];
    pwt_line lines[$];
    pwt_line promoted;
    pwt_line late;
    int classes_seen;
    model.strict = 1;

    // Small backoffs on every slice
    // The due time is counted from the retry's arrival at the scheduler, so a
    // larger backoff never gives an earlier quiet reissue, nor one later by
    // more than the difference. The entry and head registers put a floor of
    // two cycles under the wake, so from BACKOFF0 2 upwards every cycle of
    // backoff adds exactly one cycle, and 5 must come 3 cycles after 2.
    progress("quiet retries with BACKOFF0 of 0, 2 and 5 on every slice");
    begin
      string delays = "";
      longint previous[4];
      int values[3] = '{0, 2, 5};
      foreach (values[v]) begin
        write_register(REG_BACKOFF0, 16'(values[v]));
        step(CONFIG_SETTLE);
        for (int slice = 0; slice < 4; slice++) begin
          longint delay;
          quiet_retry_delay(line_address(16'h2500 + v, 31 - v, slice), delay);
          if (slice == 0)
            delays = {delays, $sformatf(" %0d:%0d", values[v], delay)};
          if (v > 0 && (delay < previous[slice] || delay - previous[slice] > values[v] - values[v - 1] ||
                        (values[v - 1] >= 2 && delay - previous[slice] != values[v] - values[v - 1])))
            fail($sformatf("BACKOFF0 %0d in slice %0d reissued %0d cycles after the retry, BACKOFF0 %0d %0d",
                           values[v], slice, delay, values[v - 1], previous[slice]));
          previous[slice] = delay;
        end
      end
      progress($sformatf("reissue delay per BACKOFF0:%s", delays));
    end

    // Five retries of one write in each slice against distinct backoffs
    progress("five retries per write against BACKOFF0 to BACKOFF3");
    write_register(REG_BACKOFF0, 16'd50);
    write_register(REG_BACKOFF1, 16'd130);
    write_register(REG_BACKOFF2, 16'd230);
    write_register(REG_BACKOFF3, 16'd370);
    check_config();
    step(CONFIG_SETTLE);
    for (int k = 0; k < 4; k++) begin
      writes[k] = send_line(line_address(16'h1300 + k, k, k), '1);
      for (int r = 0; r < 5; r++)
        host.plan(writes[k].id, 20 + 3 * k, 1);
      host.plan(writes[k].id, 20, 0);
    end
    drain(3000);
    for (int k = 0; k < 4; k++)
      if (written(writes[k].id) != null && (written(writes[k].id).sends != 6 || written(writes[k].id).retries != 5))
        fail($sformatf("write %0d sent %0d times", writes[k].id, written(writes[k].id).sends));
    classes_seen = model.reissue_classes_seen;
    progress($sformatf("reissue windows met for classes %b", 4'(classes_seen)));
    if (classes_seen != 15)
      fail("not every backoff class was seen");

    // Every tag retried once: class 0 spills into 1, 2 and 3 until all are full
    progress("512 retries spilling through every class queue");
    write_register(REG_BACKOFF0, 16'd3600);
    write_register(REG_BACKOFF1, 16'd3000);
    write_register(REG_BACKOFF2, 16'd2400);
    write_register(REG_BACKOFF3, 16'd1800);
    step(CONFIG_SETTLE);
    for (int i = 0; i < 512; i++) begin
      pwt_line line = send_line(line_address(16'h1400, 0, 0) + 46'(64 * i), '1);
      host.plan(line.id, 30, 1);
      host.plan(line.id, 30, 0);
      lines.push_back(line);
    end
    while (host.retries < 512 + 20)
      step(16);
    step(60);
    progress($sformatf("%0d writes in backoff", model.in_backoff.size()));

    // Free one tag through a snoop, then retry its next write with all four queues full
    promoted = lines[5];
    snooper.push(promoted.address);
    wait_completed(promoted.id, 400);
    wait_snoops(200);
    late = send_line(line_address(16'h1500, set_of(promoted.address), slice_of(promoted.address)), '1);
    host.plan(late.id, 30, 1);
    host.plan(late.id, 30, 0);
    wait_completed(late.id, 400);
    if (written(late.id) != null)
      progress($sformatf("with every queue full the retried write went again after %0d cycles",
                         written(late.id).last_send - written(late.id).retry_time));
    if (model.at_once_reissues == 0)
      fail("no reissue at once with every class queue full");
    drain(6000);
    every_tag_retries();
    stale_wake_cases();
    retry_storm();
    full_queue_boundary();
    check_counters();
  endtask

  // Queue 3 held at 127 entries while a push and a pop meet
  // Three quick retries take 160 writes to attempt 3, and their fourth retries
  // arrive every other cycle with BACKOFF3 at 255. Each entry falls due in the
  // cycle in which the 128th entry behind it is pushed, so the queue holds 127
  // entries at every meeting and never fills. A fourth retry that spills into
  // class 2 comes back long before 255 cycles.
  task automatic full_queue_boundary();
    pwt_line held[$];
    longint start;
    longint first;
    int waiting;
    int early = 0;
    longint shortest = 1 << 30;
    longint longest = 0;
    progress("queue 3 at 127 entries with a push and a pop in one cycle");
    write_register(REG_BACKOFF0, 16'd4);
    write_register(REG_BACKOFF1, 16'd4);
    write_register(REG_BACKOFF2, 16'd4);
    write_register(REG_BACKOFF3, 16'd255);
    step(CONFIG_SETTLE);

    // Bring every write to its fourth transmission and hold it there
    // The quick retries crowd the link, so their windows are not judged.
    model.strict = 0;
    for (int i = 0; i < 160; i++) begin
      pwt_line line = send_line(line_address(16'h3000 + i / 128, (i / 4) % 32, i % 4), '1);
      for (int r = 0; r < 3; r++)
        host.plan(line.id, 20, 1);
      host.plan(line.id, -1, 0);
      host.plan(line.id, 200, 0);
      held.push_back(line);
    end
    start = now();
    do begin
      step(1);
      waiting = 0;
      foreach (held[i])
        if (written(held[i].id) == null || written(held[i].id).sends != 4 ||
            written(held[i].id).state != WRITE_FLIGHT)
          waiting++;
    end while (waiting > 0 && now() - start < 4000);
    if (waiting > 0)
      fail($sformatf("bench: %0d writes not held at their fourth transmission", waiting));
    model.strict = 1;
    step(20);

    // Fourth retries every other cycle
    first = now() + 4;
    foreach (held[i])
      host.inject(written(held[i].id).tag, 1, first + 2 * i);
    wait_all_completed(held, 2000);
    foreach (held[i])
      if (written(held[i].id) != null) begin
        longint delay = written(held[i].id).last_send - written(held[i].id).retry_time;
        if (delay < shortest)
          shortest = delay;
        if (delay > longest)
          longest = delay;
        if (delay < 255)
          early++;
      end
    progress($sformatf("fourth retries reissued %0d to %0d cycles after the retry", shortest, longest));
    if (early != 0)
      fail($sformatf("%0d fourth retries reissued before BACKOFF3 with queue 3 below its depth", early));
  endtask

  // Retry storm on every tag with no backoff
  // Every woken write competes with up to 127 others of its slice, and the
  // model judges that they are served in turn.
  task automatic retry_storm();
    pwt_line lines[$];
    progress("every tag retried five times with every backoff at 0");
    for (int c = 0; c < 4; c++)
      write_register(8'(c), 16'd0);
    step(CONFIG_SETTLE);
    model.strict = 0;
    for (int i = 0; i < 512; i++) begin
      pwt_line line = send_line(line_address(16'h2780 + i / 128, (i / 4) % 32, i % 4), '1);
      for (int r = 0; r < 5; r++)
        host.plan(line.id, 20, 1);
      host.plan(line.id, 20, 0);
      lines.push_back(line);
    end
    wait_all_completed(lines, 20000);
    progress($sformatf("3072 transmissions, %0d beats at most unanswered by credits", model.max_unanswered_beats));
    model.strict = 1;
  endtask

  // Five retries of every tag after the queues have been full
  // A reissue earlier than its class allows points to a wrong attempt count or
  // a queue that still counts itself full. The ways start 2100 cycles apart to
  // keep each class queue below its depth. Reissues still wait for the busy
  // link, so only the lower end of each window is judged, and the windows lie
  // far apart.
  task automatic every_tag_retries();
    pwt_line lines[$];
    int wrong = 0;
    int classes_before = model.reissue_classes_seen;
    progress("five retries of every tag against BACKOFF0 to BACKOFF3 of 20, 200, 400 and 600");
    write_register(REG_BACKOFF0, 16'd20);
    write_register(REG_BACKOFF1, 16'd200);
    write_register(REG_BACKOFF2, 16'd400);
    write_register(REG_BACKOFF3, 16'd600);
    step(CONFIG_SETTLE);
    model.strict = 0;
    model.reissue_classes_seen = 0;
    for (int i = 0; i < 512; i++) begin
      pwt_line line = send_line(line_address(16'h2600 + i / 128, (i / 4) % 32, i % 4), '1);
      host.plan(line.id, 20 + 2100 * (i / 128), 1);
      for (int r = 1; r < 5; r++)
        host.plan(line.id, 20, 1);
      host.plan(line.id, 20, 0);
      lines.push_back(line);
    end
    for (int way = 0; way < 4; way++) begin
      wait_all_completed(lines[way * 128 : way * 128 + 127], 6000);
      progress($sformatf("way %0d of every set retried five times", way));
    end
    foreach (lines[i])
      if (written(lines[i].id) != null && (written(lines[i].id).sends != 6 || written(lines[i].id).retries != 5))
        wrong++;
    if (wrong != 0)
      fail($sformatf("%0d of 512 writes not sent exactly six times", wrong));
    progress($sformatf("3072 transmissions on 512 tags, reissue classes seen %b", 4'(model.reissue_classes_seen)));
    if (model.reissue_classes_seen != 15)
      fail("not every backoff class was seen on the busy link");
    model.reissue_classes_seen |= classes_before;
    model.strict = 1;
  endtask

  // Stale backoff entries against the next write on the tag
  // W1 is retried one to three times, promoted by a snoop, in some cases
  // retried again while the snoop waits, and acknowledged. W2 then takes the
  // tag and is retried one to three times while W1's entry is still queued,
  // which may end one of W2's backoffs early. W2 must go out once per retry
  // and complete once.
  task automatic stale_wake_cases();
    int first_retries[9] = '{1, 1, 1, 2, 2, 2, 3, 3, 3};
    int second_retries[9] = '{1, 2, 3, 1, 2, 3, 1, 2, 3};
    pwt_line first[9];
    pwt_line second[9];
    int phase[9];
    int finished = 0;
    int stale_before = model.stale_reissues;
    longint start;
    progress("stale backoff entries against the next write on the tag");
    write_register(REG_BACKOFF0, 16'd40);
    write_register(REG_BACKOFF1, 16'd600);
    write_register(REG_BACKOFF2, 16'd600);
    write_register(REG_BACKOFF3, 16'd600);
    step(CONFIG_SETTLE);
    for (int c = 0; c < 9; c++) begin
      first[c] = send_line(line_address(16'h2700 + c, 20 + c / 4, c % 4), '1);
      for (int r = 0; r < first_retries[c]; r++)
        host.plan(first[c].id, 20, 1);
      host.plan(first[c].id, -1, 0);
      host.plan(first[c].id, -1, 0);
      phase[c] = 0;
    end
    start = now();
    while (finished < 9 && now() - start < 12000) begin
      for (int c = 0; c < 9; c++) begin
        pwt_write w1 = written(first[c].id);
        pwt_write w2 = second[c] == null ? null : written(second[c].id);
        case (phase[c])
          // Snoop W1 in backoff after its last planned retry
          0: if (w1 != null && w1.retries == first_retries[c] && w1.state == WRITE_BACKOFF) begin
            snooper.push(first[c].address);
            phase[c] = 1;
          end
          // Retry once more or acknowledge
          1: if (w1.state == WRITE_FLIGHT && w1.sends == first_retries[c] + 1) begin
            host.inject(w1.tag, c % 3 == 1, now() + 2);
            phase[c] = c % 3 == 1 ? 2 : 3;
          end
          2: if (w1.state == WRITE_FLIGHT && w1.sends == first_retries[c] + 2) begin
            host.inject(w1.tag, 0, now() + 2);
            phase[c] = 3;
          end
          // W2 takes the freed tag
          3: if (w1.cpl_time >= 0) begin
            second[c] = send_line(line_address(16'h2710 + c, 20 + c / 4, c % 4), '1);
            for (int r = 0; r < second_retries[c]; r++)
              host.plan(second[c].id, 20, 1);
            host.plan(second[c].id, 20, 0);
            phase[c] = 4;
          end
          4: if (w2 != null && w2.cpl_time >= 0) begin
            if (w2.tag != w1.tag)
              fail($sformatf("bench: %s did not take the tag of %s", w2.name(), w1.name()));
            if (w2.sends != second_retries[c] + 1)
              fail($sformatf("%s sent %0d times for %0d retries", w2.name(), w2.sends, second_retries[c]));
            phase[c] = 5;
            finished++;
          end
          default: ;
        endcase
      end
      step(1);
    end
    if (finished < 9)
      fail($sformatf("only %0d of 9 stale-entry cases finished", finished));
    wait_snoops(400);
    progress($sformatf("%0d reissues came early from an earlier write's entry", model.stale_reissues - stale_before));
  endtask

  // 11. Credit starvation, a full set and staged writes
  task automatic test_credits();
    pwt_line set_lines[5];
    pwt_line behind[4];
    int low_cycles = 0;
    longint first_acknowledge;
    model.strict = 0;
    host.round_trip_low = 200;
    host.round_trip_high = 200;

    // Credits withheld, then returned slowly
    progress("credits withheld for 400 cycles");
    for (int i = 0; i < 300; i++)
      void'(send_line(line_address(16'h1600, 0, 0) + 46'(64 * i), random_byte_enable()));
    step(100);
    host.credit_stall_until = now() + 400;
    step(500);
    progress("credits returned one every seven cycles");
    host.credit_interval = 7;
    step(400);
    host.credit_interval = 1;
    drain(4000);
    progress($sformatf("at most %0d beats unanswered by credits", model.max_unanswered_beats));

    // Five writes to one set while the first four are unanswered
    progress("five writes to one set");
    for (int k = 0; k < 5; k++) begin
      set_lines[k] = send_line(line_address(16'h1700 + k, 9, 2), '1);
      host.plan(set_lines[k].id, k < 4 ? 300 + 10 * k : 20, 0);
    end
    for (int k = 0; k < 4; k++)
      behind[k] = send_line(line_address(16'h1800 + k, 10 + k, k), '1);
    while (written(set_lines[0].id) == null || written(set_lines[0].id).ack_time < 0) begin
      step(1);
      if (!in_ready)
        low_cycles++;
    end
    first_acknowledge = written(set_lines[0].id).ack_time;
    progress($sformatf("in_ready low for %0d cycles before the first acknowledge", low_cycles));
    if (low_cycles < 200)
      fail("in_ready did not fall with the set full and the intake holding lines");
    drain(2000);
    if (written(set_lines[4].id).first_send <= first_acknowledge)
      fail("fifth write of the set sent before a tag was free");
    for (int k = 0; k < 4; k++)
      if (written(behind[k].id) != null && written(behind[k].id).first_send <= first_acknowledge)
        fail($sformatf("line behind the waiting write sent in cycle %0d, before the acknowledge",
                       written(behind[k].id).first_send));
    exact_credit_count();
    staged_release();
    check_counters();
  endtask

  // Credit counts above 127, with the link withholding credits
  // A line starts only with two credits in hand, so 255 credits send exactly
  // 127 lines, and seven more on top of the one left send four. TX_CREDITS is
  // written while the core is held in reset and the ring is idle, so the
  // count must come from the set that carries the write and not from one that
  // the ring began before it.
  task automatic exact_credit_count();
    progress("TX_CREDITS 255 written during a core reset, every credit withheld");
    host.allow_credits(0);
    step(1);
    core_rst_n = 1'b0;
    step(60);
    write_register(REG_TX_CREDITS, 16'd255);
    step(8);
    core_rst_n = 1'b1;
    wait_ready(READY_CORE_CYCLES + scoreboard.ring_allowance + 8);
    host.round_trip_low = 200;
    host.round_trip_high = 200;
    for (int i = 0; i < 160; i++)
      void'(send_line(line_address(16'h2800 + i / 128, (i / 4) % 32, i % 4), '1));
    step(800);
    progress($sformatf("%0d beats sent on 255 credits", model.beats_sent));
    if (model.beats_sent != 254)
      fail($sformatf("%0d beats sent on 255 credits with none returned, expected 254", model.beats_sent));
    host.allow_credits(7);
    step(200);
    progress($sformatf("%0d beats sent after seven credits more", model.beats_sent));
    if (model.beats_sent != 262)
      fail($sformatf("%0d beats sent after seven more credits, expected 262", model.beats_sent));
    host.allow_credits(-1);
    drain(4000);

    // Back to 16 credits for the rest of the run
    write_register(REG_TX_CREDITS, 16'd16);
    core_reset_pulse(6);
    wait_ready(READY_CORE_CYCLES + scoreboard.ring_allowance + 8);
  endtask

  // Staged writes while another way of their set is freed
  // A staged write must ignore the free of every other way. Ways 1 to 3 are
  // staged while way 0 is freed. Way 0 is staged after waiting behind another
  // way, a retry and a promotion, while that way is freed again. The credits
  // are withheld to keep the writes staged, and a leader line goes first in
  // every slice, so that each tested write has a line ahead of it.
  task automatic staged_release();
    pwt_line holder[512];
    host.round_trip_low = 20;
    host.round_trip_high = 20;
    for (int k = 3; k >= 1; k--) begin
      pwt_line batch[$];
      int misplaced = 0;
      progress($sformatf("writes staged in way %0d of every set while way 0 is freed", k));

      // Free the way above the held ones, and hold way 0 again
      if (k < 3) begin
        pwt_line top[$];
        for (int i = 0; i < 128; i++) begin
          top.push_back(holder[i * 4 + k]);
          holder[i * 4 + k] = null;
        end
        host.allow_credits(-1);
        answer_all(top, 0, 2);
        wait_all_completed(top, 2000);
      end
      for (int i = 0; i < 128; i++)
        for (int way = 0; way < k; way++)
          if (holder[i * 4 + way] == null) begin
            holder[i * 4 + way] = make_line(line_address(next_upper(), i / 4, i % 4), '1);
            host.plan(holder[i * 4 + way].id, -1, 0);
            batch.push_back(holder[i * 4 + way]);
          end
      send_exhausting(batch, 8);

      // Stage, free way 0, then send
      for (int round = 0; round < 11; round++) begin
        pwt_line staged[$];
        pwt_line freed[$];
        pwt_line sent[$];
        for (int slice = 0; slice < 4; slice++) begin
          pwt_line leader = send_line(line_address(next_upper(), (3 * round + 31) % 32, slice), '1);
          host.plan(leader.id, 20, 0);
          sent.push_back(leader);
        end
        for (int member = 0; member < 3; member++)
          for (int slice = 0; slice < 4; slice++) begin
            int set = 3 * round + member;
            pwt_line line;
            if (set > 31)
              continue;
            line = send_line(line_address(next_upper(), set, slice), '1);
            host.plan(line.id, 20, 0);
            staged.push_back(line);
            sent.push_back(line);
            freed.push_back(holder[(set * 4 + slice) * 4]);
            holder[(set * 4 + slice) * 4] = null;
          end
        wait_all_taken(sent, 200);
        step(16);
        foreach (sent[j])
          if (written(sent[j].id) != null && written(sent[j].id).first_send >= 0)
            fail($sformatf("bench: %s sent with every credit withheld", written(sent[j].id).name()));
        answer_all(freed, 0, 2);
        wait_all_completed(freed, 200);
        step(8);
        host.allow_credits(2 * sent.size());
        wait_all_completed(sent, 400);
        foreach (staged[j])
          if (written(staged[j].id) != null && way_of_tag(written(staged[j].id).tag) != k)
            misplaced++;
      end
      if (misplaced != 0)
        fail($sformatf("bench: %0d staged writes did not take way %0d", misplaced, k));
    end

    // Way 0 behind another way, retried, then promoted while the credits are withheld
    begin
      pwt_line firsts[$];
      pwt_line fillers[$];
      pwt_line predecessors[$];
      pwt_line blocked[$];
      pwt_line others[$];
      pwt_line everything[$];
      logic [45:0] second_line[128];
      longint start;
      int waiting;
      progress("way 0 promoted and staged while the way it waited for is freed again");
      for (int c = 0; c < 4; c++)
        write_register(8'(c), 16'd6000);
      step(CONFIG_SETTLE);
      host.allow_credits(-1);

      // Hold ways 0 to 1 + set % 3
      for (int i = 0; i < 128; i++) begin
        int set = i / 4;
        int slice = i % 4;
        pwt_line line = send_line(line_address(next_upper(), set, slice), '1);
        host.plan(line.id, -1, 0);
        firsts.push_back(line);
        everything.push_back(line);
        for (int way = 1; way < 1 + set % 3; way++) begin
          line = send_line(line_address(next_upper(), set, slice), '1);
          host.plan(line.id, -1, 0);
          fillers.push_back(line);
          everything.push_back(line);
        end
        second_line[i] = line_address(next_upper(), set, slice);
        line = send_line(second_line[i], '1);
        host.plan(line.id, -1, 0);
        predecessors.push_back(line);
        everything.push_back(line);
      end
      wait_all_sent(everything, 4000);

      // Block a second write in way 0
      answer_all(firsts, 0, 2);
      wait_all_completed(firsts, 1000);
      for (int i = 0; i < 128; i++) begin
        pwt_line line = send_line(second_line[i], '1);
        host.plan(line.id, 20, 1);
        host.plan(line.id, 20, 0);
        blocked.push_back(line);
      end
      wait_all_taken(blocked, 2000);
      step(20);

      // Release, retry and refill
      answer_all(predecessors, 0, 2);
      start = now();
      do begin
        step(1);
        waiting = 0;
        foreach (blocked[i])
          if (written(blocked[i].id).state != WRITE_BACKOFF)
            waiting++;
      end while (waiting > 0 && now() - start < 2000);
      if (waiting > 0)
        fail($sformatf("%0d released writes not in backoff after their retry", waiting));
      foreach (blocked[i])
        if (way_of_tag(written(blocked[i].id).tag) != 0)
          fail($sformatf("bench: %s did not take way 0", written(blocked[i].id).name()));
      for (int i = 0; i < 128; i++) begin
        others.push_back(make_line(line_address(next_upper(), i / 4, i % 4), '1));
        host.plan(others[i].id, -1, 0);
      end
      send_exhausting(others, 8);

      // Promote, free the other way, then send
      for (int round = 0; round < 11; round++) begin
        pwt_line promoted[$];
        pwt_line freed[$];
        pwt_line sent[$];
        for (int slice = 0; slice < 4; slice++) begin
          pwt_line leader = send_line(line_address(next_upper(), 0, slice), '1);
          host.plan(leader.id, 20, 0);
          sent.push_back(leader);
        end
        wait_all_taken(sent, 200);
        for (int member = 0; member < 3; member++)
          for (int slice = 0; slice < 4; slice++) begin
            int i = (3 * round + member) * 4 + slice;
            if (i >= 128)
              continue;
            promoted.push_back(blocked[i]);
            freed.push_back(others[i]);
            sent.push_back(blocked[i]);
            snooper.push(second_line[i]);
          end
        while (snooper.pending() > 0)
          step(1);
        step(SNOOP_CONTENDED_LOOKUP + 12);
        foreach (promoted[j])
          if (written(promoted[j].id).sends != 1)
            fail($sformatf("bench: %s sent again with every credit withheld", written(promoted[j].id).name()));
        answer_all(freed, 0, 2);
        wait_all_completed(freed, 200);
        step(8);
        host.allow_credits(2 * sent.size());
        wait_all_completed(sent, 400);
        wait_snoops(400);
      end
      host.allow_credits(-1);
      answer_all(fillers, 0, 2);
      drain(3000);
    end
  endtask

  // 12. Random traffic against the model
  task automatic test_random();
    logic [45:0] pool[$];
    longint stop;
    int backoff[4];
    model.strict = 0;
    for (int c = 0; c < 4; c++) begin
      backoff[c] = random.range(20 + 60 * c, 70 + 60 * c);
      write_register(8'(c), 16'(backoff[c]));
    end
    step(CONFIG_SETTLE);
    for (int i = 0; i < 24; i++)
      pool.push_back(line_address(16'h1900 + random.range(0, 3), random.range(0, 3), random.range(0, 3)));
    host.random = random;
    host.round_trip_low = 20;
    host.round_trip_high = 300;
    host.retry_percent = 15;
    host.credit_jitter = 6;
    progress($sformatf("seed %0d, backoffs %0d %0d %0d %0d", seed, backoff[0], backoff[1], backoff[2], backoff[3]));
    stop = now() + 9000;
    while (now() < stop) begin
      if (fabric.pending() < 4) begin
        logic [45:0] address;
        pwt_line line;
        if (random.chance(50))
          address = pool[random.range(0, pool.size() - 1)];
        else
          address = line_address(16'h1A00 + random.range(0, 255), random.range(0, 31), random.range(0, 3));
        if (random.chance(5))
          address = address | 46'(random.range(1, 63));
        line = make_line(address, random_byte_enable());
        line.gap_before = random.chance(30) ? random.range(1, 12) : 0;
        line.gap_between = random.chance(10) ? random.range(1, 4) : 0;
        fabric.push(line);
      end
      if (random.chance(6) && snooper.pending() < 3)
        snooper.push(random.chance(70) ? pool[random.range(0, pool.size() - 1)] :
                     line_address(16'h1B00 + random.range(0, 255), random.range(0, 31), random.range(0, 3)));
      if (random.chance(1))
        host.credit_stall_until = now() + random.range(20, 120);
      if ((now() & 1023) == 0)
        progress($sformatf("%0d lines, %0d acknowledges, %0d retries, %0d snoops", fabric.lines_taken,
                           host.acknowledges, host.retries, snooper.answered));
      step(1);
    end
    progress("draining");
    host.retry_percent = 0;
    drain(8000);
    check_counters();
  endtask

  // Watchdog
  initial begin
    real period;
    longint limit;
    period = 0.941;
    limit = watchdog_cycles;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("watchdog=%d", limit));
    #(real'(limit) * period + 2000.0);
    $display("BENCH FAIL watchdog: run still going after %0d cycles", limit);
    $finish;
  end

  // Run one test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    start_run();
    case (test_name)
      "workload": test_workload();
      "interleave": test_interleave();
      "streams": test_streams();
      "same_line": test_same_line();
      "snoop_race": test_snoop_race();
      "snoop_table": test_snoop_table();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "errors": test_errors();
      "backoff": test_backoff();
      "credits": test_credits();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
