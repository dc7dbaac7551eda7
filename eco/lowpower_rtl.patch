diff --git a/rtl/tile/hmt_line_buffer.sv b/rtl/tile/hmt_line_buffer.sv
--- a/rtl/tile/hmt_line_buffer.sv
+++ b/rtl/tile/hmt_line_buffer.sv
@@ -26,16 +26,20 @@
   localparam int BEAT_BITS = $clog2(LINE_BEATS);
 
   // Line position
-  logic [BEAT_BITS-1:0] beat;
-  logic                 line_first_beat;
-  logic                 line_last_beat;
-  logic                 line_end;
+  logic [BEAT_BITS-1:0]  beat;
+  logic [LINE_BEATS-1:0] column;
+  logic                  line_first_beat;
+  logic                  line_last_beat;
+  logic                  line_end;
 
   always_ff @(posedge clk) begin
-    if (reset)
-      beat <= '0;
-    else if (in_valid)
-      beat <= beat + 1'b1;
+    if (reset) begin
+      beat   <= '0;
+      column <= LINE_BEATS'(1);
+    end else if (in_valid) begin
+      beat   <= beat + 1'b1;
+      column <= {column[LINE_BEATS-2:0], column[LINE_BEATS-1]};
+    end
   end
 
   assign line_first_beat = beat == '0;
@@ -46,47 +50,60 @@
   // Pixel history
   // ----------------------------------------------------------------------------
 
-  // Every beat moves one place along a chain of seven lines, so that line
-  // age a holds the beat of the same index from a lines back, with no read
-  // multiplexer. Stage 0 of line a holds the beat that arrived 16 a - 15
-  // beats ago.
+  // Column k moves one age at every valid beat k, so ages[a] of column k
+  // holds beat k of the line a lines back. A beat clocks only its own column.
   //
-  // Each stage stores the complement of the stage before it, so odd stages
-  // hold inverted pixels. The kit's flip-flops have only an inverting output,
-  // and a chain of true values would need an inverter at every stage.
+  // Even ages hold inverted pixels. The kit's flip-flops have only an
+  // inverting output, and a chain of true values would need an inverter at
+  // every age.
   logic [BEAT_PIXELS-1:0] in_pixels;
-  logic [APRON-1:0]       history_tail;
 
   assign in_pixels = in_data[APRON +: BEAT_PIXELS];
 
-  for (genvar age = 1; age <= WINDOW; age++) begin : g_line
-    logic [BEAT_PIXELS-1:0] beats [LINE_BEATS];
-    logic [BEAT_PIXELS-1:0] entry;
-    logic                   line_clk;
-
-    if (age == 1) begin : g_entry
-      assign entry = in_pixels;
-    end else begin : g_entry
-      assign entry = ~g_line[age-1].beats[LINE_BEATS-1];
-    end
+  for (genvar index = 0; index < LINE_BEATS; index++) begin : g_column
+    logic [BEAT_PIXELS-1:0] ages [1:WINDOW];
+    logic                   column_clk;
 
     hmt_clock_gate u_clock_gate (
       .clk         (clk),
-      .enable      (in_valid),
+      .enable      (in_valid & column[index]),
       .test_enable (scan_en),
-      .gated_clk   (line_clk)
+      .gated_clk   (column_clk)
     );
 
-    always_ff @(posedge line_clk) begin
-      beats[0] <= entry;
-      for (int stage = 1; stage < LINE_BEATS; stage++)
-        beats[stage] <= ~beats[stage-1];
+    always_ff @(posedge column_clk) begin
+      ages[1] <= in_pixels;
+      for (int age = 2; age <= WINDOW; age++)
+        ages[age] <= ~ages[age-1];
+    end
+  end
+
+  // Column reads
+  logic [BEAT_PIXELS-1:0] read_centre [1:WINDOW];
+  logic [APRON-1:0]       read_next   [1:WINDOW];
+
+  for (genvar age = 1; age <= WINDOW; age++) begin : g_read
+    localparam bit INVERTED = age % 2 == 0;
+
+    logic [LINE_BEATS-1:0][BEAT_PIXELS-1:0] centre_terms;
+    logic [LINE_BEATS-2:0][APRON-1:0]       next_terms;
+
+    for (genvar index = 0; index < LINE_BEATS; index++) begin : g_centre
+      assign centre_terms[index] = (g_column[index].ages[age] ^ {BEAT_PIXELS{INVERTED}}) & {BEAT_PIXELS{column[index]}};
     end
 
-    // Last pixels of the previous beat of the oldest line
-    if (age == WINDOW) begin : g_tail
-      always_ff @(posedge line_clk)
-        history_tail <= ~beats[LINE_BEATS-1][BEAT_PIXELS-1 -: APRON];
+    // Column 0 is never a next, because the last beat takes its right apron
+    for (genvar index = 0; index < LINE_BEATS - 1; index++) begin : g_next
+      assign next_terms[index] = (g_column[index+1].ages[age][APRON-1:0] ^ {APRON{INVERTED}}) & {APRON{column[index]}};
+    end
+
+    always_comb begin
+      read_centre[age] = '0;
+      read_next[age]   = '0;
+      for (int index = 0; index < LINE_BEATS; index++)
+        read_centre[age] |= centre_terms[index];
+      for (int index = 0; index < LINE_BEATS - 1; index++)
+        read_next[age] |= next_terms[index];
     end
   end
 
@@ -187,14 +204,12 @@
     logic [BEAT_PIXELS-1:0] centre;
     logic [APRON-1:0]       next;
 
-    if (AGE == WINDOW) begin : g_previous
-      assign previous = history_tail;
-    end else begin : g_previous
-      assign previous = g_line[AGE+1].beats[0][BEAT_PIXELS-1 -: APRON];
-    end
+    assign centre = read_centre[AGE];
+    assign next   = read_next[AGE];
 
-    assign centre = ~g_line[AGE].beats[LINE_BEATS-1];
-    assign next   = g_line[AGE].beats[LINE_BEATS-2][APRON-1:0];
+    // The row enable cannot change within a line, so the window row still
+    // holds the previous beat's last pixels and no copy of them is kept.
+    assign previous = window[dy*SPAN + APRON + BEAT_PIXELS - 1 -: APRON];
 
     assign left  = line_first_beat ? apron_left[AGE]  : previous;
     assign right = line_last_beat  ? apron_right[AGE] : next;
