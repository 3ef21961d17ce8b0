diff -ruN a/rtl/pwt_slice.sv b/rtl/pwt_slice.sv
--- a/rtl/pwt_slice.sv
+++ b/rtl/pwt_slice.sv
@@ -112,6 +112,7 @@
   logic [TAGS-1:0]       hit_tags;
   logic [TAGS-1:0]       stage_tags;
   logic [TAGS-1:0]       send_tags;
+  logic [TAGS-1:0]       order_tags;
   logic [TAGS-1:0]       ready_tags;
   logic [TAGS-1:0]       in_flight_tags;
   logic                  woken_generation;
@@ -217,6 +218,7 @@
     .hit_tags          (hit_tags),
     .stage_tags        (stage_tags),
     .send_tags         (send_tags),
+    .order_tags        (order_tags),
     .ready_tags        (ready_tags),
     .in_flight_tags    (in_flight_tags),
     .occupied_tags     (occupied_tags),
@@ -282,6 +284,8 @@
     .address_data     (address_data),
     .occupied_tags    (occupied_tags),
     .in_flight_tags   (in_flight_tags),
+    .snoop_wait_tags  (snoop_wait_tags),
+    .attempt          (attempt),
     .acknowledge_valid (acknowledge_valid),
     .acknowledge_way  (acknowledge_way),
     .acknowledge_set  (acknowledge_set),
@@ -315,6 +319,7 @@
     .reissue_order         (reissue_order),
     .stage_tags            (stage_tags),
     .send_tags             (send_tags),
+    .order_tags            (order_tags),
     .reader_first_pending  (reader_first_pending),
     .reader_second_pending (reader_second_pending),
     .reader_way            (reader_way),
diff -ruN a/rtl/slice_lookup.sv b/rtl/slice_lookup.sv
--- a/rtl/slice_lookup.sv
+++ b/rtl/slice_lookup.sv
@@ -18,6 +18,8 @@
 
   input  logic [TAGS-1:0]   occupied_tags,
   input  logic [TAGS-1:0]   in_flight_tags,
+  input  logic [TAGS-1:0]   snoop_wait_tags,
+  input  logic [TAGS-1:0][1:0] attempt,
   input  logic              acknowledge_valid,
   input  logic [1:0]        acknowledge_way,
   input  logic [4:0]        acknowledge_set,
@@ -193,9 +195,15 @@
   end
 
   // Mark writes to reissue with the ordering flag
-  // Held at 0. A protocol change will set it here for a write retried three
-  // times that a snoop then hits.
-  assign reissue_order = '0;
+  // A snoop that finds a write waits for its acknowledge, and only allocation
+  // clears the snoop-wait bit, so a live write with the bit set is held by a
+  // snoop. The count is 3 only after three retries since allocation or since
+  // the last flagged transmission, which clears it.
+  always_comb begin
+    for (int tag = 0; tag < TAGS; tag++) begin
+      reissue_order[tag] = (attempt[tag] == 2'd3) & snoop_wait_tags[tag];
+    end
+  end
 
   // Register the snoop result
   always_ff @(posedge core_clk) begin
diff -ruN a/rtl/slice_tag_state.sv b/rtl/slice_tag_state.sv
--- a/rtl/slice_tag_state.sv
+++ b/rtl/slice_tag_state.sv
@@ -22,6 +22,7 @@
   input  logic [TAGS-1:0]       hit_tags,
   input  logic [TAGS-1:0]       stage_tags,
   input  logic [TAGS-1:0]       send_tags,
+  input  logic [TAGS-1:0]       order_tags,
 
   output logic [TAGS-1:0]       ready_tags,
   output logic [TAGS-1:0]       in_flight_tags,
@@ -165,7 +166,9 @@
         snoop_wait[tag] <= 1'b0;
         tail[tag] <= 1'b1;
       end else begin
-        if (retry_tags[tag] & (attempt[tag] != 2'd3))
+        if (order_tags[tag])
+          attempt[tag] <= 2'd0;
+        else if (retry_tags[tag] & (attempt[tag] != 2'd3))
           attempt[tag] <= attempt[tag] + 2'd1;
         if (retry_tags[tag])
           generation[tag] <= ~generation[tag];
diff -ruN a/rtl/slice_transmit.sv b/rtl/slice_transmit.sv
--- a/rtl/slice_transmit.sv
+++ b/rtl/slice_transmit.sv
@@ -23,6 +23,7 @@
   input  logic [TAGS-1:0]       reissue_order,
   output logic [TAGS-1:0]       stage_tags,
   output logic [TAGS-1:0]       send_tags,
+  output logic [TAGS-1:0]       order_tags,
 
   output logic                  reader_first_pending,
   output logic                  reader_second_pending,
@@ -447,6 +448,9 @@
     send_tags[{slot_way[send_head], slot_set[send_head]}] = send_start;
   end
 
+  // Restart the count of a write sent with the ordering flag
+  assign order_tags = send_tags & {TAGS{slot_order[send_head]}};
+
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       second_pending <= 1'b0;
