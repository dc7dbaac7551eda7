diff --git a/rtl/tile/hmt_record_emitter.sv b/rtl/tile/hmt_record_emitter.sv
index 36c4ea5..a65b741 100644
--- a/rtl/tile/hmt_record_emitter.sv
+++ b/rtl/tile/hmt_record_emitter.sv
@@ -38,6 +38,7 @@ module hmt_record_emitter
   logic [SLOTS-1:0]       selected_slots;
   logic                   selected_frame_end;
   logic                   selected_any;
+  logic [15:0]            frame_records;
 
   logic [1:0]             read_class;
   logic [COL_BITS-1:0]    read_xmin;
@@ -78,6 +79,21 @@ module hmt_record_emitter
   assign leaving_slots     = selected_slots;
   assign frame_end_leaving = selected_frame_end;
 
+  // ==========================================================================
+  // Component records of the frame
+  // ==========================================================================
+
+  // The frame-end record takes the count on the edge that clears it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      frame_records <= '0;
+    end else if (selected_frame_end) begin
+      frame_records <= '0;
+    end else if (|selected_slots && frame_records != '1) begin
+      frame_records <= frame_records + 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Slot read
   // ==========================================================================
@@ -106,7 +122,7 @@ module hmt_record_emitter
   // The tile field and column bits 10:8 are 0 in a tile's records, and
   // bits 62:60 and 57:55 are 0 in both formats, so they carry no register.
   assign component_body = {read_xmin, 3'b000, read_xmax, read_ymin, read_ymax, read_hits};
-  assign frame_body     = {7'd0, frame_number, 16'd0, frame_dropped};
+  assign frame_body     = {7'd0, frame_number, frame_records, frame_dropped};
 
   // ==========================================================================
   // Output register
