--- a/tb/pwt_tb.sv
+++ b/tb/pwt_tb.sv
@@ -189,6 +189,7 @@
 
   // Run state
   string test_name = "workload";
+  bit ring_pulse_done = 0;
   int seed = 1;
   int next_id = 1;
   pwt_random random = null;
@@ -355,6 +356,41 @@
       end
   endtask
 
+  // Wait until every write of a list waits in backoff after a given number of retries
+  task automatic wait_all_backoff(input pwt_line lines[$], input int retries, input int limit);
+    longint start = now();
+    int waiting;
+    do begin
+      step(1);
+      waiting = 0;
+      foreach (lines[i])
+        if (written(lines[i].id) == null || written(lines[i].id).retries != retries ||
+            written(lines[i].id).state != WRITE_BACKOFF)
+          waiting++;
+    end while (waiting > 0 && now() - start < limit);
+    if (waiting > 0)
+      fail($sformatf("bench: %0d writes not in backoff after retry %0d within %0d cycles", waiting, retries, limit));
+  endtask
+
+  // Ordering flags of a write's transmissions, first transmission first
+  function automatic string flag_pattern(int id);
+    pwt_write write = written(id);
+    string pattern = "";
+    if (write == null)
+      return "none";
+    foreach (write.order_flags[i])
+      pattern = {pattern, write.order_flags[i] ? "1" : "0"};
+    return pattern;
+  endfunction
+
+  function automatic bit expect_flags(pwt_line line, string expected, string what);
+    string pattern = flag_pattern(line.id);
+    if (pattern == expected)
+      return 1;
+    fail($sformatf("%s: write %0d sent with ordering flags %s, expected %s", what, line.id, pattern, expected));
+    return 0;
+  endfunction
+
   // Present one answer per cycle for a list of sent writes
   function automatic void answer_all(pwt_line lines[$], bit retry, int delay);
     foreach (lines[i])
@@ -820,6 +856,7 @@
 
     snoop_at_grant();
     snoop_every_tag();
+    ordering_races();
     check_counters();
   endtask
 
@@ -1084,6 +1121,7 @@
     drain(1000);
     check_counters();
     startup_order();
+    ordering_core_reset();
   endtask
 
   // Start-up order of the interface
@@ -1365,6 +1403,7 @@
     ring.frame(8'hC1, REG_BACKOFF3, 16'h0124, 2, value);
     ring.frame_into_reset(REG_BACKOFF2, 16'h0777);
     check_config();
+    ordering_ring_reset();
     check_counters();
     progress($sformatf("%0d ring frames judged, %0d cut short", ring.frames_checked, ring.frames_cut));
   endtask
@@ -1466,6 +1505,18 @@
     if (model.count_err_answer != 9 || model.count_err_offset != 3 || model.count_err_beat != 2)
       fail($sformatf("error counts %0d answer, %0d offset, %0d beat; the run made 9, 3 and 2",
                      model.count_err_answer, model.count_err_offset, model.count_err_beat));
+
+    // Carry ERR_BEAT through 4 and 8, so that a stuck bit of its increment shows
+    progress("eight more lone second beats");
+    for (int i = 0; i < 8; i++) begin
+      pwt_line stray = make_line(line_address(16'h120C + i, 13 + i, i % 4), '1);
+      stray.last_only = 1;
+      fabric.push(stray);
+    end
+    void'(send_line(line_address(16'h1214, 23, 1), '1));
+    drain(1000);
+    if (model.count_err_beat != 10)
+      fail($sformatf("%0d beats discarded, the run offered 10", model.count_err_beat));
     check_counters();
   endtask
 
@@ -1567,6 +1618,8 @@
     stale_wake_cases();
     retry_storm();
     full_queue_boundary();
+    ordering_every_tag();
+    ordering_count_two();
     check_counters();
   endtask
 
@@ -1758,10 +1811,20 @@
             phase[c] = 4;
           end
           4: if (w2 != null && w2.cpl_time >= 0) begin
+            string expected = "";
             if (w2.tag != w1.tag)
               fail($sformatf("bench: %s did not take the tag of %s", w2.name(), w1.name()));
             if (w2.sends != second_retries[c] + 1)
               fail($sformatf("%s sent %0d times for %0d retries", w2.name(), w2.sends, second_retries[c]));
+
+            // Flag W1's fourth transmission, sent at count 3 with the snoop waiting, and no W2 transmission
+            for (int j = 0; j < w1.sends; j++)
+              expected = {expected, j == 3 ? "1" : "0"};
+            void'(expect_flags(first[c], expected, "stale entry case, first write"));
+            expected = "";
+            for (int j = 0; j < w2.sends; j++)
+              expected = {expected, "0"};
+            void'(expect_flags(second[c], expected, "stale entry case, second write"));
             phase[c] = 5;
             finished++;
           end
@@ -1776,6 +1839,376 @@
     progress($sformatf("%0d reissues came early from an earlier write's entry", model.stale_reissues - stale_before));
   endtask
 
+  // Ordering flag on every tag
+  // Each write is retried three times, and the third retry leaves it in a
+  // long class 2 backoff at count 3. A snoop then promotes it, and that
+  // reissue carries the flag. Three more retries while the snoop waits are
+  // sent at once, and only the third of them carries the flag again, which
+  // shows that the flagged reissue returned the count to 0. Each batch holds
+  // the four ways of 16 sets. Its stale class 2 entries fall due after the
+  // next batch has begun, so two batches share the class 2 and 3 queues.
+  task automatic ordering_every_tag();
+    int wrong = 0;
+    int flags_before = model.order_flags_seen;
+    int tags_seen[int];
+    progress("ordering flag on every tag: three retries, a snoop in backoff, three retries more");
+    write_register(REG_BACKOFF0, 16'd20);
+    write_register(REG_BACKOFF1, 16'd20);
+    write_register(REG_BACKOFF2, 16'd1200);
+    write_register(REG_BACKOFF3, 16'd1200);
+    step(CONFIG_SETTLE);
+    model.strict = 0;
+    for (int batch = 0; batch < 8; batch++) begin
+      pwt_line lines[$];
+      for (int i = 0; i < 64; i++) begin
+        int pair = batch * 16 + i / 4;
+        pwt_line line = send_line(line_address(next_upper(), pair / 4, pair % 4), '1);
+        for (int r = 0; r < 6; r++)
+          host.plan(line.id, 20, 1);
+        host.plan(line.id, 20, 0);
+        lines.push_back(line);
+      end
+      wait_all_backoff(lines, 3, 2000);
+      foreach (lines[i])
+        snooper.push(lines[i].address);
+      wait_all_completed(lines, 3000);
+      wait_snoops(400);
+      foreach (lines[i]) begin
+        if (!expect_flags(lines[i], "0001001", "every tag"))
+          wrong++;
+        if (written(lines[i].id) != null)
+          tags_seen[written(lines[i].id).tag] = 1;
+      end
+      if (batch % 2 == 1)
+        progress($sformatf("%0d tags done, %0d ordering flags so far", (batch + 1) * 64,
+                           model.order_flags_seen - flags_before));
+    end
+    progress($sformatf("%0d of 512 writes with flags 0001001 on %0d tags", 512 - wrong, tags_seen.num()));
+    if (tags_seen.num() != 512)
+      fail($sformatf("bench: the ordering pass reached %0d tags, not 512", tags_seen.num()));
+    model.strict = 1;
+  endtask
+
+  // Snoop at count 2
+  // The promoted reissue goes without the flag. Its retry while the snoop
+  // waits takes the count to 3 and is sent at once with the flag.
+  task automatic ordering_count_two();
+    pwt_line lines[$];
+    progress("snoop at count 2 on every slice");
+    write_register(REG_BACKOFF0, 16'd20);
+    write_register(REG_BACKOFF1, 16'd1200);
+    step(CONFIG_SETTLE);
+    for (int slice = 0; slice < 4; slice++) begin
+      pwt_line line = send_line(line_address(next_upper(), 17 + slice, slice), '1);
+      for (int r = 0; r < 3; r++)
+        host.plan(line.id, 20, 1);
+      host.plan(line.id, 20, 0);
+      lines.push_back(line);
+    end
+    wait_all_backoff(lines, 2, 1000);
+    foreach (lines[i])
+      snooper.push(lines[i].address);
+    wait_all_completed(lines, 1000);
+    wait_snoops(400);
+    foreach (lines[i])
+      void'(expect_flags(lines[i], "0001", "snoop at count 2"));
+  endtask
+
+  // Wait until every write of a list is in flight on a given transmission
+  task automatic wait_all_flight(input pwt_line lines[$], input int sends, input int limit);
+    longint start = now();
+    int waiting;
+    do begin
+      step(1);
+      waiting = 0;
+      foreach (lines[i])
+        if (written(lines[i].id) == null || written(lines[i].id).sends != sends ||
+            written(lines[i].id).state != WRITE_FLIGHT)
+          waiting++;
+    end while (waiting > 0 && now() - start < limit);
+    if (waiting > 0)
+      fail($sformatf("bench: %0d writes not in flight on transmission %0d within %0d cycles", waiting, sends, limit));
+  endtask
+
+  // Writes brought to their fourth transmission, at count 3, on every slice
+  // BACKOFF2 is short, so the third retry wakes before any snoop.
+  function automatic void count_three_writes(output pwt_line lines[$], input int set, input int fourth_round_trip,
+                                             input bit fourth_retry, input int fifth_round_trip);
+    lines.delete();
+    for (int slice = 0; slice < 4; slice++) begin
+      pwt_line line = send_line(line_address(next_upper(), set, slice), '1);
+      for (int r = 0; r < 3; r++)
+        host.plan(line.id, 20, 1);
+      host.plan(line.id, fourth_round_trip, fourth_retry);
+      if (fifth_round_trip != 0)
+        host.plan(line.id, fifth_round_trip, 0);
+      lines.push_back(line);
+    end
+  endfunction
+
+  // Ordering flag against answers and wakes around a snoop
+  task automatic ordering_races();
+    string outcomes = "";
+    write_register(REG_BACKOFF0, 16'd20);
+    write_register(REG_BACKOFF1, 16'd20);
+    write_register(REG_BACKOFF2, 16'd40);
+    write_register(REG_BACKOFF3, 16'd600);
+    step(CONFIG_SETTLE);
+
+    // Retry of a write in flight at count 3
+    // Whether the retry comes before the lookup, with it or after it, the
+    // write is promoted or sent at once, at count 3 with the snoop waiting.
+    progress("retry at count 3 swept from 4 cycles before to 12 after a snoop on every slice");
+    for (int offset = -4; offset <= 12; offset++) begin
+      pwt_line writes[$];
+      longint presented;
+      int answered;
+      count_three_writes(writes, 2 + offset + 4, -1, 0, 20);
+      wait_all_flight(writes, 4, 1000);
+      step(30);
+      presented = now() + 11;
+      foreach (writes[slice])
+        host.inject(written(writes[slice].id).tag, 1, presented + offset + slice);
+      step_to(presented - 1);
+      answered = snooper.answered;
+      foreach (writes[slice])
+        snooper.push(writes[slice].address);
+      wait_all_completed(writes, 400);
+      wait_answers(answered + 4, 300);
+      foreach (writes[slice])
+        void'(expect_flags(writes[slice], "00001", $sformatf("retry %0d cycles from a snoop at count 3", offset)));
+      outcomes = {outcomes, $sformatf(" %0d:%s", offset, flag_pattern(writes[0].id))};
+    end
+    progress($sformatf("flags per retry offset:%s", outcomes));
+
+    // Acknowledge of a write in flight at count 3, then a new write on its tag
+    // A hit in the cycle of the acknowledge leaves the snoop-wait bit on the
+    // freed tag at count 3, and allocation must clear both.
+    outcomes = "";
+    progress("acknowledge at count 3 swept from 4 cycles before to 12 after a snoop, then the tag reused");
+    for (int offset = -4; offset <= 12; offset++) begin
+      pwt_line writes[$];
+      pwt_line reuse[$];
+      longint presented;
+      int answered;
+      count_three_writes(writes, 2 + offset + 4, -1, 0, 0);
+      wait_all_flight(writes, 4, 1000);
+      step(30);
+      presented = now() + 11;
+      foreach (writes[slice])
+        host.inject(written(writes[slice].id).tag, 0, presented + offset + slice);
+      step_to(presented - 1);
+      answered = snooper.answered;
+      foreach (writes[slice])
+        snooper.push(writes[slice].address);
+      wait_all_completed(writes, 400);
+      wait_answers(answered + 4, 300);
+      foreach (writes[slice]) begin
+        pwt_line line = send_line(line_address(next_upper(), 2 + offset + 4, slice), '1);
+        host.plan(line.id, 10, 1);
+        host.plan(line.id, 10, 0);
+        reuse.push_back(line);
+      end
+      wait_all_completed(reuse, 400);
+      foreach (writes[slice]) begin
+        void'(expect_flags(writes[slice], "0000", $sformatf("acknowledge %0d cycles from a snoop at count 3", offset)));
+        void'(expect_flags(reuse[slice], "00", "write on a tag freed at count 3"));
+        if (written(reuse[slice].id) != null && written(writes[slice].id) != null &&
+            written(reuse[slice].id).tag != written(writes[slice].id).tag)
+          fail($sformatf("bench: %s did not take the tag of %s", written(reuse[slice].id).name(),
+                         written(writes[slice].id).name()));
+      end
+      outcomes = {outcomes, $sformatf(" %0d:%0d", offset, snoop_of(writes[0].address).hit)};
+    end
+    progress($sformatf("hit flag per acknowledge offset:%s", outcomes));
+
+    // Snoop swept across the wake of a write at count 3
+    // A lookup before the line is read flags this reissue. A later one finds
+    // the reissue in flight, and its retry goes at once with the flag. The
+    // sweep ends before that retry, about 80 cycles after the third.
+    outcomes = "";
+    progress("snoop swept across the wake of a write at count 3 on every slice");
+    for (int offset = -8; offset <= 32; offset += 4) begin
+      pwt_line writes[$];
+      bit pushed[4];
+      longint start = now();
+      count_three_writes(writes, 12 + offset / 4, 20, 1, 20);
+      for (int slice = 0; slice < 4; slice++)
+        pushed[slice] = 0;
+      while (!(pushed[0] && pushed[1] && pushed[2] && pushed[3]) && now() - start < 1000) begin
+        foreach (writes[slice]) begin
+          pwt_write write = written(writes[slice].id);
+          if (!pushed[slice] && write != null && write.retries == 3 && now() >= write.retry_time + 40 + offset) begin
+            snooper.push(writes[slice].address);
+            pushed[slice] = 1;
+          end
+        end
+        step(1);
+      end
+      if (!(pushed[0] && pushed[1] && pushed[2] && pushed[3]))
+        fail($sformatf("bench: snoops %0d cycles after the wake not offered", offset));
+      wait_all_completed(writes, 600);
+      wait_snoops(400);
+      foreach (writes[slice]) begin
+        string pattern = flag_pattern(writes[slice].id);
+        if (pattern != "00010" && pattern != "00001")
+          fail($sformatf("snoop %0d cycles after the wake at count 3: write %0d sent with ordering flags %s", offset,
+                         writes[slice].id, pattern));
+      end
+      outcomes = {outcomes, $sformatf(" %0d:%s", offset, flag_pattern(writes[0].id))};
+    end
+    progress($sformatf("flags per snoop offset from the wake:%s", outcomes));
+
+    // Stale class 2 entry falling due while the flagged write is retried
+    // The wake finds the write in flight or ready and changes nothing, so it
+    // is sent exactly once per retry with the flag on the fourth and seventh.
+    progress("stale class 2 entry falling due during the flagged write's retries");
+    write_register(REG_BACKOFF2, 16'd150);
+    step(CONFIG_SETTLE);
+    begin
+      pwt_line writes[$];
+      for (int slice = 0; slice < 4; slice++) begin
+        pwt_line line = send_line(line_address(next_upper(), 28 + slice, slice), '1);
+        for (int r = 0; r < 3; r++)
+          host.plan(line.id, 20, 1);
+        for (int r = 0; r < 3; r++)
+          host.plan(line.id, 60, 1);
+        host.plan(line.id, 60, 0);
+        writes.push_back(line);
+      end
+      wait_all_backoff(writes, 3, 1000);
+      foreach (writes[slice])
+        snooper.push(writes[slice].address);
+      wait_all_completed(writes, 1000);
+      wait_snoops(400);
+      foreach (writes[slice])
+        void'(expect_flags(writes[slice], "0001001", "stale entry during the flagged write's retries"));
+    end
+    drain(2000);
+  endtask
+
+  // Core reset between a promotion at count 3 and its flagged reissue
+  // The reset drops the write with its count. A beat to the same line and a
+  // snoop offered through the reset are taken in the first ready cycle, and
+  // the new write on the same tag needs three retries and a snoop again
+  // before it is flagged.
+  task automatic ordering_core_reset();
+    pwt_line first;
+    pwt_line again;
+    int taken;
+    progress("core reset between a promotion at count 3 and its flagged reissue");
+    model.strict = 0;
+    write_register(REG_BACKOFF0, 16'd20);
+    write_register(REG_BACKOFF1, 16'd20);
+    write_register(REG_BACKOFF2, 16'd2000);
+    step(CONFIG_SETTLE);
+    first = send_line(line_address(next_upper(), 6, 2), '1);
+    for (int r = 0; r < 3; r++)
+      host.plan(first.id, 20, 1);
+    host.plan(first.id, 20, 0);
+    begin
+      pwt_line lines[$] = '{first};
+      wait_all_backoff(lines, 3, 1000);
+    end
+    taken = snooper.sent;
+    snooper.push(first.address);
+    while (snooper.sent == taken)
+      step(1);
+    step(5);
+    core_rst_n = 1'b0;
+    progress($sformatf("core reset %0d cycles after the snoop was taken, flags so far %s", now() - snooper.last_accept,
+                       flag_pattern(first.id)));
+    if (flag_pattern(first.id) != "000")
+      fail("bench: the flagged reissue left before the core reset");
+    step(3);
+    again = send_line(first.address, '1);
+    for (int r = 0; r < 3; r++)
+      host.plan(again.id, 20, 1);
+    host.plan(again.id, 20, 0);
+    snooper.push(line_address(next_upper(), 7, 3));
+    step(6);
+    core_rst_n = 1'b1;
+    wait_ready(READY_CORE_CYCLES + scoreboard.ring_allowance + 8);
+    step(2);
+    if (written(again.id) == null || written(again.id).first_beat_time != scoreboard.in_ready_rise)
+      fail($sformatf("line offered through the reset not taken in the first ready cycle %0d",
+                     scoreboard.in_ready_rise));
+    if (snooper.last_accept != scoreboard.snp_ready_rise)
+      fail($sformatf("snoop taken in cycle %0d, snp_ready rose in cycle %0d", snooper.last_accept,
+                     scoreboard.snp_ready_rise));
+
+    // Bring the new write to count 3 in backoff and snoop it
+    begin
+      pwt_line lines[$] = '{again};
+      wait_all_backoff(lines, 3, 1000);
+    end
+    snooper.push(again.address);
+    wait_completed(again.id, 400);
+    wait_snoops(400);
+    void'(expect_flags(again, "0001", "write after the core reset"));
+    if (written(again.id) != null && written(again.id).tag != make_tag(2, 0, 6))
+      fail($sformatf("bench: %s did not take way 0 of its set", written(again.id).name()));
+    drain(1000);
+    check_counters();
+  endtask
+
+  // Ring reset between a promotion at count 3 and its flagged reissue
+  // The core goes on through a ring reset, so the reissue carries the flag.
+  // A frame in the second ring cycle after the reset reads BACKOFF0's reset
+  // value.
+  task automatic ordering_ring_reset();
+    pwt_line lines[$];
+    bit seen[4];
+    int during = 0;
+    longint start;
+    progress("ring reset between a promotion at count 3 and its flagged reissue");
+    model.strict = 0;
+    write_register(REG_BACKOFF0, 16'd20);
+    write_register(REG_BACKOFF1, 16'd20);
+    write_register(REG_BACKOFF2, 16'd2000);
+    step(CONFIG_SETTLE);
+    for (int slice = 0; slice < 4; slice++) begin
+      pwt_line line = send_line(line_address(next_upper(), 9 + slice, slice), '1);
+      for (int r = 0; r < 4; r++)
+        host.plan(line.id, 20, 1);
+      host.plan(line.id, 20, 0);
+      lines.push_back(line);
+      seen[slice] = 0;
+    end
+    wait_all_backoff(lines, 3, 1000);
+    foreach (lines[i])
+      snooper.push(lines[i].address);
+
+    // Pulse the ring reset while the promoted writes are staged and sent
+    ring_pulse_done = 0;
+    fork
+      begin
+        ring.reset_pulse(3);
+        expect_register(REG_BACKOFF0, 16'd64, "BACKOFF0 in the first ring cycle after the reset");
+        ring_pulse_done = 1;
+      end
+    join_none
+    start = now();
+    while (!ring_pulse_done && now() - start < 2000) begin
+      foreach (lines[i])
+        if (!seen[i] && written(lines[i].id) != null && written(lines[i].id).sends >= 4) begin
+          seen[i] = 1;
+          if (!ring_rst_n)
+            during++;
+        end
+      step(1);
+    end
+    progress($sformatf("%0d of 4 flagged reissues left during the ring reset", during));
+    if (during == 0)
+      fail("bench: no flagged reissue left while the ring was in reset");
+    wait_all_completed(lines, 1000);
+    wait_snoops(400);
+    foreach (lines[i])
+      void'(expect_flags(lines[i], "00010", "ring reset during the flagged reissue"));
+    model.strict = 1;
+    check_config();
+  endtask
+
   // 11. Credit starvation, a full set and staged writes
   task automatic test_credits();
     pwt_line set_lines[5];
