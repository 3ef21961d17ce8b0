// Four-state reset check bench
`timescale 1ns/1ps
module reset_xcheck_tb;

  // Clock periods, the core clock split into whole picoseconds
  localparam real CORE_PERIOD_NS = 0.941;
  localparam real CORE_HIGH_NS = 0.470;
  localparam real RING_PERIOD_NS = 10.0;

  // Checks start this many edges after each reset is asserted
  localparam int CORE_SETTLE_CYCLES = 4;
  localparam int RING_SETTLE_CYCLES = 2;

  // Reset lengths, ring released first
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_RESET_AFTER_RING_CYCLES = 3;

  // Ready limit, 64 core cycles plus 16 ring cycles
  localparam int READY_LIMIT_CYCLES = 64 + 171;

  // Traffic timing
  // The snoop comes 24 cycles after the line is sent, so it must find the
  // line and its answer must wait for the acknowledge.
  localparam int SNOOP_DELAY_CYCLES = 24;
  localparam int ACKNOWLEDGE_DELAY_CYCLES = 10;
  localparam int EVENT_LIMIT_CYCLES = 200;
  localparam int QUIET_CYCLES = 400;
  localparam real WATCHDOG_NS = 5000.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Generate the core clock
  initial begin
    forever begin
      #(CORE_PERIOD_NS - CORE_HIGH_NS);
      core_clk = 1'b1;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
    end
  end

  // Start the ring clock at an odd phase to the core clock
  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Port nets
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic [63:0]  in_byte_enable = '0;
  logic [45:0]  in_address = '0;
  logic [7:0]   in_source = '0;
  logic         cpl_valid;
  logic [7:0]   cpl_source;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic [31:0]  tx_byte_enable;
  logic [31:0]  tx_header;
  logic         tx_credit = 1'b0;
  logic         rsp_valid = 1'b0;
  logic [8:0]   rsp_tag = '0;
  logic         rsp_retry = 1'b0;
  logic         snp_valid = 1'b0;
  logic         snp_ready;
  logic [7:0]   snp_id = '0;
  logic [45:0]  snp_address = '0;
  logic         snp_answer_valid;
  logic [7:0]   snp_answer_id;
  logic         snp_answer_hit;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [18:0]  scan_out;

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

  // Cycle counts and check state
  int   core_cycle = 0;
  int   ring_cycle = 0;
  int   core_reset_cycle = -1;
  int   ring_reset_cycle = -1;
  bit   core_in_reset = 1'b0;
  bit   ring_in_reset = 1'b0;
  int   core_checks = 0;
  int   ring_checks = 0;
  int   errors = 0;
  int   scan_unknown_cycles = 0;
  logic [4:0] controls;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void progress(input string message);
    $display("reset_xcheck: cycle %0d: %s", core_cycle, message);
    $fflush;
  endfunction

  function automatic void report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("reset_xcheck: ERROR %s", message);
      $fflush;
    end
  endfunction

  // Check the core controls in the middle of each cycle
  assign controls = {in_ready, snp_ready, tx_valid, cpl_valid, snp_answer_valid};

  always @(negedge core_clk) begin
    if (core_reset_cycle >= 0 && core_cycle >= core_reset_cycle + CORE_SETTLE_CYCLES) begin
      core_checks++;
      if ($isunknown(in_ready)) begin
        report_error($sformatf("cycle %0d: in_ready is unknown (%b)", core_cycle, in_ready));
      end
      if ($isunknown(snp_ready)) begin
        report_error($sformatf("cycle %0d: snp_ready is unknown (%b)", core_cycle, snp_ready));
      end
      if ($isunknown(tx_valid)) begin
        report_error($sformatf("cycle %0d: tx_valid is unknown (%b)", core_cycle, tx_valid));
      end
      if ($isunknown(cpl_valid)) begin
        report_error($sformatf("cycle %0d: cpl_valid is unknown (%b)", core_cycle, cpl_valid));
      end
      if ($isunknown(snp_answer_valid)) begin
        report_error($sformatf("cycle %0d: snp_answer_valid is unknown (%b)", core_cycle, snp_answer_valid));
      end
      if (core_in_reset && controls !== 5'd0) begin
        report_error($sformatf("cycle %0d: controls %b in core reset, expected 00000", core_cycle, controls));
      end
      if ($isunknown(scan_out)) begin
        scan_unknown_cycles++;
      end
    end
  end

  // Check the ring control in the middle of each ring cycle
  always @(negedge ring_clk) begin
    if (ring_reset_cycle >= 0 && ring_cycle >= ring_reset_cycle + RING_SETTLE_CYCLES) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        report_error($sformatf("ring cycle %0d: ring_out_valid is unknown (%b)", ring_cycle, ring_out_valid));
      end
      if (ring_in_reset && ring_out_valid !== 1'b0) begin
        report_error($sformatf("ring cycle %0d: ring_out_valid is %b in ring reset", ring_cycle, ring_out_valid));
      end
    end
  end

  // Count the events on the outputs
  logic [8:0] sent_tag = '0;
  int   tx_beats = 0;
  int   completions = 0;
  int   answers = 0;
  int   answer_hits = 0;
  int   ring_out_bytes = 0;

  always @(posedge core_clk) begin
    if (tx_valid === 1'b1) begin
      tx_beats <= tx_beats + 1;
      if (tx_header[9] === 1'b0) begin
        sent_tag <= tx_header[8:0];
      end
    end
    if (cpl_valid === 1'b1) begin
      completions <= completions + 1;
    end
    if (snp_answer_valid === 1'b1) begin
      answers <= answers + 1;
      if (snp_answer_hit === 1'b1) begin
        answer_hits <= answer_hits + 1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_out_bytes <= ring_out_bytes + 1;
    end
  end

  // Print the totals and the verdict
  task automatic conclude();
    $display("reset_xcheck: %0d core cycles and %0d ring cycles checked", core_checks, ring_checks);
    $display("reset_xcheck: transmit beats %0d, completions %0d, snoop answers %0d, ring bytes out %0d",
             tx_beats, completions, answers, ring_out_bytes);
    $display("reset_xcheck: scan_out unknown in %0d of %0d cycles (not a control, not checked)",
             scan_unknown_cycles, core_checks);
    if (errors == 0) begin
      $display("reset_xcheck: PASS");
      $finish;
    end
    $display("reset_xcheck: FAIL, %0d errors", errors);
    $fflush;
    $fatal(1, "reset_xcheck: failed");
  endtask

  // Wait between edges
  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Hold a valid until its ready takes it, or give up after the limit
  typedef enum int {INTAKE, SNOOP} port_kind_t;

  task automatic handshake(input port_kind_t port, input string what);
    int waited;
    logic ready;
    waited = 0;
    do begin
      @(posedge core_clk);
      ready = (port == INTAKE) ? in_ready : snp_ready;
      waited++;
    end while (ready !== 1'b1 && waited < EVENT_LIMIT_CYCLES);
    @(negedge core_clk);
    if (ready !== 1'b1) begin
      report_error($sformatf("cycle %0d: %s not taken within %0d cycles", core_cycle, what, EVENT_LIMIT_CYCLES));
      conclude();
    end
    progress($sformatf("%s taken", what));
  endtask

  // Wait for an event count to reach a value, or give up after the limit
  typedef enum int {TRANSMIT_BEATS, COMPLETIONS, SNOOP_ANSWERS} event_kind_t;

  function automatic int event_count(input event_kind_t kind);
    if (kind == TRANSMIT_BEATS) return tx_beats;
    if (kind == COMPLETIONS) return completions;
    return answers;
  endfunction

  task automatic wait_for(input event_kind_t kind, input int target, input string what);
    int waited;
    waited = 0;
    while (event_count(kind) < target && waited < EVENT_LIMIT_CYCLES) begin
      core_wait(1);
      waited++;
    end
    if (event_count(kind) < target) begin
      report_error($sformatf("cycle %0d: no %s within %0d cycles", core_cycle, what, EVENT_LIMIT_CYCLES));
      conclude();
    end
    progress($sformatf("%s seen", what));
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    report_error($sformatf("cycle %0d: the run did not end within %0.0f ns", core_cycle, WATCHDOG_NS));
    conclude();
  end

  // Reset, start, traffic and the quiet run
  localparam logic [45:0] LINE_ADDRESS = 46'h0123_4567_8940;
  int ready_cycles;

  initial begin
    $display("reset_xcheck: core_clk %0.3f ns, ring_clk %0.1f ns, every register starts unknown",
             CORE_PERIOD_NS, RING_PERIOD_NS);

    // Assert both resets before the first edge
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_cycle = 0;
    ring_reset_cycle = 0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    progress($sformatf("both resets asserted, checks start %0d core and %0d ring cycles later",
                       CORE_SETTLE_CYCLES, RING_SETTLE_CYCLES));

    // Release the ring, then the core
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    progress("ring reset released");
    repeat (CORE_RESET_AFTER_RING_CYCLES) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    progress("core reset released");

    // Wait for the configuration to cross
    ready_cycles = 0;
    while (!(in_ready === 1'b1 && snp_ready === 1'b1) && ready_cycles < READY_LIMIT_CYCLES) begin
      core_wait(1);
      ready_cycles++;
    end
    if (in_ready === 1'b1 && snp_ready === 1'b1) begin
      progress($sformatf("ports ready %0d cycles after the release (limit %0d)", ready_cycles, READY_LIMIT_CYCLES));
    end else begin
      report_error($sformatf("cycle %0d: ports not ready %0d cycles after the release", core_cycle, ready_cycles));
      conclude();
    end

    // Offer one line
    in_valid = 1'b1;
    in_last = 1'b0;
    in_address = LINE_ADDRESS;
    in_source = 8'h5a;
    in_byte_enable = {64{1'b1}};
    in_data = {8{32'hc0de_0000}};
    handshake(INTAKE, "first beat");
    in_last = 1'b1;
    in_data = {8{32'hc0de_0001}};
    handshake(INTAKE, "second beat");
    in_valid = 1'b0;
    in_last = 1'b0;

    // Snoop the line once it is out
    wait_for(TRANSMIT_BEATS, 2, "both transmit beats");
    core_wait(SNOOP_DELAY_CYCLES);
    snp_valid = 1'b1;
    snp_id = 8'h3c;
    snp_address = LINE_ADDRESS;
    handshake(SNOOP, "snoop");
    snp_valid = 1'b0;

    // Acknowledge the line and return its credits
    core_wait(ACKNOWLEDGE_DELAY_CYCLES);
    tx_credit = 1'b1;
    rsp_valid = 1'b1;
    rsp_tag = sent_tag;
    rsp_retry = 1'b0;
    core_wait(1);
    rsp_valid = 1'b0;
    core_wait(1);
    tx_credit = 1'b0;
    progress($sformatf("tag %03h acknowledged", sent_tag));
    wait_for(COMPLETIONS, 1, "completion");
    wait_for(SNOOP_ANSWERS, 1, "snoop answer");
    if (answer_hits != 1) begin
      report_error($sformatf("cycle %0d: the snoop answer is not a hit", core_cycle));
    end

    // Read STATUS over the ring
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h81;
    @(negedge ring_clk);
    ring_in_data = 8'h0f;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
    if (ring_out_bytes != 4) begin
      report_error($sformatf("ring cycle %0d: %0d ring bytes out, expected 4", ring_cycle, ring_out_bytes));
    end else begin
      progress("STATUS read passed the ring node");
    end

    // Keep checking while the block is idle
    core_wait(QUIET_CYCLES);
    conclude();
  end

endmodule
