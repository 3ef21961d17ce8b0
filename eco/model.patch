--- a/tb/pwt_reference.sv
+++ b/tb/pwt_reference.sv
@@ -42,6 +42,7 @@
   localparam int QUEUE_MARGIN = 16;
   localparam int CONFIG_SETTLE = 250;
   localparam int AT_ONCE = 4;
+  localparam int ORDER_MARGIN = 8;
 
   typedef enum int {
     WRITE_WAITING,
@@ -171,6 +172,8 @@
     int attempt_high;
     int outcome_mask;
     bit snoop_waited;
+    bit snoop_listed;
+    bit order_flags[$];
     bit overdue;
     bit isolated;
     int sends_at_accept;
@@ -200,6 +203,7 @@
       attempt_high = 0;
       outcome_mask = 0;
       snoop_waited = 0;
+      snoop_listed = 0;
       overdue = 0;
       isolated = 0;
       sends_at_accept = 0;
@@ -306,6 +310,8 @@
     // Transmit
     bit tx_expect_second;
     pwt_write tx_current;
+    bit tx_order;
+    int order_flags_seen;
     longint last_first_beat;
     longint beats_sent;
     longint credits_returned;
@@ -370,6 +376,8 @@
       held_time = 0;
       tx_expect_second = 0;
       tx_current = null;
+      tx_order = 0;
+      order_flags_seen = 0;
       last_first_beat = -1000;
       beats_sent = 0;
       credits_returned = 0;
@@ -582,8 +590,10 @@
       foreach (snoops_pending[i]) begin
         pwt_snoop s = snoops_pending[i];
         int window = snoop_slice_busy(s) ? SNOOP_CONTENDED_LOOKUP + 8 : SNOOP_ACCEPT_WINDOW;
-        if (s.line == w.line && now - s.accept_time <= window)
+        if (s.line == w.line && now - s.accept_time <= window) begin
           s.candidates.push_back(w);
+          w.snoop_listed = 1;
+        end
       end
     endfunction
 
@@ -607,8 +617,6 @@
                         credit_limit + credits_returned));
       if (beats_sent - credits_returned > max_unanswered_beats)
         max_unanswered_beats = int'(beats_sent - credits_returned);
-      if (header[11] !== 1'b0)
-        error("tx_header order flag is not 0");
 
       // Second beat
       if (tx_expect_second) begin
@@ -625,6 +633,8 @@
           error($sformatf("%s: beat 1 carries tag %03h", w.name(), tag));
         if (reissue !== (w.sends > 1))
           error($sformatf("%s: beat 1 reissue bit %0b", w.name(), reissue));
+        if (header[11] !== tx_order)
+          error($sformatf("%s: beat 1 ordering flag %0b, beat 0 had %0b", w.name(), header[11], tx_order));
         if (header[31:12] !== w.address[45:26])
           error($sformatf("%s: beat 1 address field %h, expected %h", w.name(), header[31:12], w.address[45:26]));
         if (data !== w.data[511:256])
@@ -669,6 +679,7 @@
       endcase
       if (reissue !== (w.sends > 0))
         error($sformatf("%s: reissue bit %0b on transmission %0d", w.name(), reissue, w.sends + 1));
+      ordering_flag(w, header[11]);
       if (header[31:12] !== w.address[25:6])
         error($sformatf("%s: beat 0 address field %h, expected %h", w.name(), header[31:12], w.address[25:6]));
       if (data !== w.data[255:0])
@@ -872,6 +883,59 @@
       end
     endfunction
 
+    // A snoop surely found a reissued write before its line was staged
+    // Either the write was waited for at its retry, or a snoop that must find
+    // it was looked up while its backoff surely still ran, which promotes it.
+    function bit snoop_surely_holds(pwt_write w);
+      longint earliest_wake = -1;
+      if (w.snoop_waited)
+        return 1;
+      if (w.outcome_mask[AT_ONCE] || stale_wake_possible(w))
+        return 0;
+      for (int c = 0; c < CLASSES; c++)
+        if (w.outcome_mask[c]) begin
+          longint low;
+          longint high;
+          backoff_bounds(w.retry_time, c, low, high);
+          if (earliest_wake < 0 || w.retry_time + low < earliest_wake)
+            earliest_wake = w.retry_time + low;
+        end
+      if (earliest_wake < 0)
+        return 0;
+      foreach (snoop_log[i]) begin
+        pwt_snoop s = snoop_log[i];
+        longint lookup;
+        if (s.epoch != w.epoch || s.line != w.line || !must_find(s, w))
+          continue;
+        lookup = s.accept_time + (snoop_slice_busy(s) ? SNOOP_CONTENDED_LOOKUP : SNOOP_LOOKUP);
+        if (lookup + ORDER_MARGIN < earliest_wake && lookup <= now)
+          return 1;
+      end
+      return 0;
+    endfunction
+
+    // Ordering flag of a transmission
+    // The flag may be set only on a reissue at count 3 of a write that a snoop
+    // may hold, and must be set when both are sure. A flagged reissue returns
+    // the count to 0.
+    function void ordering_flag(pwt_write w, logic flag);
+      bit allowed = w.sends > 0 && w.attempt_high == 3 && w.snoop_listed;
+      bit required = w.sends > 0 && w.attempt_low == 3 && snoop_surely_holds(w);
+      tx_order = flag;
+      w.order_flags.push_back(flag === 1'b1);
+      if (flag === 1'b1 && !allowed)
+        error($sformatf("%s: ordering flag on transmission %0d at count %0d to %0d%s", w.name(), w.sends + 1,
+                        w.attempt_low, w.attempt_high, w.snoop_listed ? "" : " with no snoop on its line"));
+      if (flag !== 1'b1 && required)
+        error($sformatf("%s: no ordering flag on transmission %0d at count 3 with a snoop waiting", w.name(),
+                        w.sends + 1));
+      if (flag === 1'b1) begin
+        order_flags_seen++;
+        w.attempt_low = 0;
+        w.attempt_high = 0;
+      end
+    endfunction
+
     // Host answers
     function void answer(int tag, bit retry);
       pwt_write w = tag_owner[tag];
@@ -945,6 +1009,8 @@
       if (waited) begin
         w.outcome_mask = 1 << AT_ONCE;
         w.snoop_waited = 1;
+        if (w.attempt_low < 3)
+          w.attempt_low++;
         if (w.attempt_high < 3)
           w.attempt_high++;
         return;
@@ -1073,6 +1139,7 @@
           if (w.ack_time >= 0 && w.ack_time < now - SNOOP_FREE_WINDOW)
             continue;
           s.candidates.push_back(w);
+          w.snoop_listed = 1;
         end
       end
       snoops_pending.push_back(s);
--- a/protocol/pipeline.m
+++ b/protocol/pipeline.m
@@ -5,6 +5,10 @@
   LINES: 2;
   WRITES: 3;
   SNOOPS: 1;
+  COUNT_LIMIT: 3;
+
+  -- Set to false to leave out the progress proofs, which no count or flag can change
+  PROVE_PROGRESS: true;
 
   -- Set one of these to break a rule on purpose
   BREAK_INTAKE_PRE_FREE: false;
@@ -22,6 +26,7 @@
   SnoopId: 0..SNOOPS-1;
   SnoopCount: 0..SNOOPS;
   EntryCount: 0..3;
+  Count: 0..COUNT_LIMIT;
   Mask: array [Way] of boolean;
   Found: array [Way] of WriteId;
   Read: array [Way] of Line;
@@ -35,13 +40,17 @@
 
   TagState: enum { TAG_FREE, TAG_BLOCKED, TAG_READY, TAG_IN_FLIGHT, TAG_BACKOFF };
 
+  -- retries and promoted follow the ordering rule as specified, to judge the count
   Tag: record
     state: TagState;
     generation: Bit;
     snoopWait: boolean;
+    attempt: Count;
     source: WriteId;
     predecessor: Way;
     tail: boolean;
+    retries: Count;
+    promoted: boolean;
   end;
 
   Beat: record
@@ -144,6 +153,14 @@
   end;
 end;
 
+function HeldBySnoop(way: Way; id: WriteId): boolean;
+begin
+  return (result.valid & result.mask[way] & result.found[way] = id)
+    | exists snoop: SnoopId do
+        table[snoop].phase = ENTRY_WAITING & table[snoop].mask[way] & table[snoop].found[way] = id
+      end;
+end;
+
 function MaskEmpty(mask: Mask): boolean;
 begin
   return forall way: Way do !mask[way] end;
@@ -268,6 +285,7 @@
           tags[other].snoopWait := true;
           if now[other].state = TAG_BACKOFF then
             tags[other].state := TAG_READY;
+            tags[other].promoted := now[other].retries = COUNT_LIMIT;
           end;
         end;
       end;
@@ -282,6 +300,12 @@
     assert now[way].state = TAG_IN_FLIGHT "retry of a tag that is not in flight";
     generation := 1 - now[way].generation;
     tags[way].generation := generation;
+    if now[way].attempt < COUNT_LIMIT then
+      tags[way].attempt := now[way].attempt + 1;
+    end;
+    if now[way].retries < COUNT_LIMIT then
+      tags[way].retries := now[way].retries + 1;
+    end;
     if now[way].snoopWait | (settingWait[way] & !BREAK_RETRY_SAME_CYCLE) then
       tags[way].state := TAG_READY;
     else
@@ -377,6 +401,9 @@
   if beat.valid then
     assert now[beat.way].state = TAG_FREE "allocation of a tag that is not free";
     tags[beat.way].snoopWait := false;
+    tags[beat.way].attempt := 0;
+    tags[beat.way].retries := 0;
+    tags[beat.way].promoted := false;
     tags[beat.way].source := beat.source;
     address[beat.way] := beat.line;
     compare.valid := true;
@@ -417,6 +444,16 @@
     assert now[way].state = TAG_READY "grant of a tag that is not ready";
     assert !OlderOutstanding(now[way].source) "write sent while an older write to its line is outstanding";
     tags[way].state := TAG_IN_FLIGHT;
+
+    -- Set the ordering flag at count 3 with a snoop waiting, and restart the count
+    if now[way].attempt = COUNT_LIMIT & now[way].snoopWait then
+      assert now[way].retries = COUNT_LIMIT "ordering flag sent before three retries since the last flag";
+      tags[way].attempt := 0;
+      tags[way].retries := 0;
+    else
+      assert !now[way].promoted "write promoted at count 3 sent without the ordering flag";
+    end;
+    tags[way].promoted := false;
   end;
 
   -- Free an acknowledged tag and load the release register
@@ -432,6 +469,9 @@
       end;
     end;
     tags[freeWay].state := TAG_FREE;
+    undefine tags[freeWay].attempt;
+    undefine tags[freeWay].retries;
+    undefine tags[freeWay].promoted;
     undefine tags[freeWay].source;
     undefine tags[freeWay].predecessor;
     undefine tags[freeWay].tail;
@@ -462,6 +502,9 @@
     tags[way].state := TAG_FREE;
     tags[way].generation := 0;
     tags[way].snoopWait := false;
+    undefine tags[way].attempt;
+    undefine tags[way].retries;
+    undefine tags[way].promoted;
     undefine tags[way].source;
     undefine tags[way].predecessor;
     undefine tags[way].tail;
@@ -590,6 +633,12 @@
     tags[way].state = TAG_BACKOFF -> !tags[way].snoopWait
   end;
 
+invariant "a live write with its snoop-wait bit set is held by a snoop"
+  forall way: Way do
+    (tags[way].state != TAG_FREE & tags[way].snoopWait)
+    -> HeldBySnoop(way, tags[way].source)
+  end;
+
 invariant "a snoop waits only for writes not yet released"
   !MaskedWriteCompleted(snoopUpdate)
   & !MaskedWriteCompleted(result)
@@ -615,11 +664,13 @@
 -- Progress
 
 liveness "every snoop is answered"
-  forall snoop: SnoopId do
-    table[snoop].phase = ENTRY_FREE
-  end;
+  !PROVE_PROGRESS
+  | forall snoop: SnoopId do
+      table[snoop].phase = ENTRY_FREE
+    end;
 
 liveness "every write completes"
-  forall id: WriteId do
-    writes[id].status = WRITE_WAITING | writes[id].status = WRITE_COMPLETED
-  end;
+  !PROVE_PROGRESS
+  | forall id: WriteId do
+      writes[id].status = WRITE_WAITING | writes[id].status = WRITE_COMPLETED
+    end;
