diff --git a/rtl/tile/hmt_merger.sv b/rtl/tile/hmt_merger.sv
--- a/rtl/tile/hmt_merger.sv
+++ b/rtl/tile/hmt_merger.sv
@@ -109,6 +109,7 @@
   logic             frame_end_pending_next;
   logic [15:0]      frame_number;
   logic [15:0]      frame_dropped;
+  logic             frame_full;
 
   logic [SLOTS-1:0]                 pending_slots;
   logic [SLOTS-1:0]                 leaving_slots;
@@ -295,6 +296,7 @@
       frame_end_pending <= 1'b0;
       frame_number      <= '0;
       frame_dropped     <= '0;
+      frame_full        <= 1'b0;
       dropped           <= '0;
     end else begin
       frame_end_pending <= frame_end_pending_next;
@@ -304,6 +306,11 @@
       end else if (drop_now && frame_dropped != '1) begin
         frame_dropped <= frame_dropped + 1'b1;
       end
+      if (frame_end_leaving) begin
+        frame_full <= 1'b0;
+      end else if (drop_now && !table_full) begin
+        frame_full <= 1'b1;
+      end
       if (drop_now && dropped != '1) begin
         dropped <= dropped + 1'b1;
       end
@@ -384,6 +391,7 @@
     .frame_end_pending (frame_end_pending),
     .frame_number      (frame_number),
     .frame_dropped     (frame_dropped),
+    .frame_full        (frame_full),
     .leaving_slots     (leaving_slots),
     .frame_end_leaving (frame_end_leaving),
     .rec_ready         (rec_ready),
@@ -421,6 +429,29 @@
 
   assert property (take_outside_match);
 
+  // The frame-end record clears the frame's drop count and full flag on the
+  // edge that loads them, so a drop in that cycle would count in no frame.
+  // None can fall there, because run_ready stays low from the frame-end
+  // token's match cycle until the record leaves.
+  property no_drop_as_frame_ends;
+    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) frame_end_leaving |-> !drop_now;
+  endproperty
+
+  assert property (no_drop_as_frame_ends);
+
+  // A drop that is not the row limit's is the full slots' one. The update
+  // cycle reads the row limit again rather than keep it from the match
+  // cycle, since the held run and the row table stand still in between.
+  // The frame-end token is left out, because it can meet a full row table and
+  // then goes back to idle.
+  property drop_cause_kept;
+    @(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
+      matching && !held_frame_end && (table_full || (!any_match && !any_free && !any_closed))
+        |=> updating && table_full == $past(table_full);
+  endproperty
+
+  assert property (drop_cause_kept);
+
   // The top fills the tile number and the high column bits, so the tile
   // leaves them 0.
   property tile_fields_clear;
diff --git a/rtl/tile/hmt_record_emitter.sv b/rtl/tile/hmt_record_emitter.sv
--- a/rtl/tile/hmt_record_emitter.sv
+++ b/rtl/tile/hmt_record_emitter.sv
@@ -20,6 +20,7 @@
   input  logic                           frame_end_pending,
   input  logic [15:0]                    frame_number,
   input  logic [15:0]                    frame_dropped,
+  input  logic                           frame_full,
   output logic [SLOTS-1:0]               leaving_slots,
   output logic                           frame_end_leaving,
 
@@ -145,7 +146,7 @@
 
   always_ff @(posedge record_clk) begin
     record_type <= selected_frame_end;
-    record_tag  <= selected_frame_end ? {|frame_dropped, 1'b0} : read_class;
+    record_tag  <= selected_frame_end ? {|frame_dropped, frame_full} : read_class;
     record_body <= selected_frame_end ? frame_body : component_body;
   end
 
