diff --git a/tb/hmt_tb.sv b/tb/hmt_tb.sv
index ffbe65e..7a67c1f 100644
--- a/tb/hmt_tb.sv
+++ b/tb/hmt_tb.sv
@@ -122,6 +122,7 @@ module hmt_tb;
   string       test_name;
   string       step;
   int          seed;
+  bit          records_fewer;
   real         period_ns;
   real         core_reset_ns;
   real         apb_reset_ns;
@@ -198,6 +199,7 @@ module hmt_tb;
   // Synthetic image
   int          synth_lines;
   int          synth_empty_below;
+  logic [31:0] synth_empty_frames;
   bit          synth_stripes;
 
   // Core reset observation
@@ -248,8 +250,8 @@ module hmt_tb;
 
   function automatic string describe(input logic [63:0] record);
     if (record[63])
-      return $sformatf("frame-end tile %0d frame %0d overflow %0d dropped %0d (%h)",
-                       record[62:60], record[47:32], record[59], record[15:0], record);
+      return $sformatf("frame-end tile %0d frame %0d records %0d overflow %0d dropped %0d (%h)",
+                       record[62:60], record[47:32], record[31:16], record[59], record[15:0], record);
     return $sformatf("component tile %0d class %0d x %0d..%0d y %0d..%0d hits %0d (%h)",
                      record[62:60], record[59:58], record[57:47], record[46:36],
                      record[35:25], record[24:14], record[13:0], record);
@@ -318,6 +320,8 @@ module hmt_tb;
     int n;
     s = int'(record[62:60]);
     n = expect_count[s];
+    if (record[63] && records_fewer)
+      record[31:16] = record[31:16] - 16'd1;
     if (n >= TILE_RECORDS)
       fail($sformatf("more than %0d expected records for tile %0d", TILE_RECORDS, s));
     expect_record[s][n] = record;
@@ -402,6 +406,12 @@ module hmt_tb;
   // Synthetic image
   // ==========================================================================
 
+  // Frames without pixels: all below synth_empty_below, and those of the
+  // first 32 whose bit is set in synth_empty_frames
+  function automatic bit synth_empty(input int frame);
+    return frame < synth_empty_below || (frame < 32 && synth_empty_frames[frame]);
+  endfunction
+
   // Three rectangles a tile and frame: A in the upper rows, C in row 3 so
   // that A closes early, B in the last two rows so that its record needs the
   // trailing lines of the frame
@@ -411,7 +421,7 @@ module hmt_tb;
     int a_y;
     int a_h;
     int b_w;
-    if (frame < synth_empty_below)
+    if (synth_empty(frame))
       return 1'b0;
     a_x = 8 + 24 * ((frame + tile) % 9);
     a_w = 1 + (frame + tile) % 5;
@@ -488,12 +498,13 @@ module hmt_tb;
     return record;
   endfunction
 
-  function automatic logic [63:0] frame_end_record(input int tile, input int frame);
+  function automatic logic [63:0] frame_end_record(input int tile, input int frame, input int records);
     logic [63:0] record;
     record        = '0;
     record[63]    = 1'b1;
     record[62:60] = 3'(tile);
     record[47:32] = 16'(frame);
+    record[31:16] = 16'(records > COUNT_LIMIT ? COUNT_LIMIT : records);
     return record;
   endfunction
 
@@ -507,6 +518,7 @@ module hmt_tb;
     int a_y;
     int a_h;
     int b_w;
+    int records;
     if (synth_stripes) begin
       stripe_expect_frame(frame, record_frame);
       return;
@@ -517,17 +529,24 @@ module hmt_tb;
       a_y = frame % 3;
       a_h = 1 + s % 3;
       b_w = 2 + s % 3;
-      if (frame >= synth_empty_below)
+      records = 0;
+      if (!synth_empty(frame))
         for (int c = 0; c < CLASSES; c++)
           if (model_class0[c]) begin
-            if (run_kept(a_w, model_run_min[c]))
+            if (run_kept(a_w, model_run_min[c])) begin
               expect_push(component_record(s, c, a_x, a_w, a_y, a_h));
-            if (run_kept(3, model_run_min[c]))
+              records++;
+            end
+            if (run_kept(3, model_run_min[c])) begin
               expect_push(component_record(s, c, a_x + 15, 3, 3, 1));
-            if (run_kept(b_w, model_run_min[c]))
+              records++;
+            end
+            if (run_kept(b_w, model_run_min[c])) begin
               expect_push(component_record(s, c, a_x + 30, b_w, synth_lines - 2, 2));
+              records++;
+            end
           end
-      expect_push(frame_end_record(s, record_frame));
+      expect_push(frame_end_record(s, record_frame, records));
     end
   endfunction
 
@@ -544,7 +563,7 @@ module hmt_tb;
       for (int column = 0; column < 8; column += 2)
         for (int c = 0; c < CLASSES; c++)
           expect_push(component_record(s, c, column, 1, 0, height));
-      record        = frame_end_record(s, record_frame);
+      record        = frame_end_record(s, record_frame, 4 * CLASSES);
       record[59]    = 1'b1;
       record[15:0]  = 16'(dropped > COUNT_LIMIT ? COUNT_LIMIT : dropped);
       expect_push(record);
@@ -976,6 +995,9 @@ module hmt_tb;
   // Case files
   // ==========================================================================
 
+  // The cases' folder, as seen from where the bench runs: +cases=FOLDER/
+  string case_folder = "tests/cases/";
+
   task automatic require_file(input string path);
     int handle;
     handle = $fopen(path, "r");
@@ -988,7 +1010,7 @@ module hmt_tb;
     string base;
     int    tile;
     int    frames [TILES];
-    base = {"tests/cases/", name, "/"};
+    base = {case_folder, name, "/"};
     require_file({base, "config.hex"});
     require_file({base, "image.hex"});
     require_file({base, "expected.hex"});
@@ -1471,6 +1493,67 @@ module hmt_tb;
     synth_stripes = 1'b0;
   endtask
 
+  // Records field of frames without components: the first frame after a
+  // core reset, one after a frame with components and one after an empty one
+  task automatic run_records_empty();
+    watchdog_limit = 100000;
+    sink(READY_RANDOM, 70);
+    source_valid_percent = 100;
+    step = "configure";
+    core_reset();
+    synth_template();
+    apb_write(ADDR_FRAME_LINES, 32'd8, APB_OK);
+    apb_write(ADDR_TEMPLATE + 12'h010, 32'd1, APB_OK);
+    apb_write(ADDR_CTRL, 32'd1, APB_OK);
+
+    step = "frames 0, 2 and 3 without components";
+    synth_empty_frames = 32'b01101;
+    start_synthetic_source(8, 5);
+    wait_source_done();
+    source_on = 1'b0;
+    apb_write(ADDR_CTRL, 32'd0, APB_OK);
+    wait_idle(20000);
+    check_status(1'b0);
+    synth_empty_frames = '0;
+  endtask
+
+  // Records field of frames whose records wait behind a blocked output: 12
+  // components a tile and frame, the output held low until the input holds
+  task automatic run_records_blocked();
+    longint blocked_since;
+    watchdog_limit = 100000;
+    sink(READY_HIGH, 100);
+    source_valid_percent = 100;
+    step = "configure";
+    core_reset();
+    synth_template();
+    apb_write(ADDR_FRAME_LINES, 32'd8, APB_OK);
+    apb_write(ADDR_TEMPLATE + 12'h010, 32'hF, APB_OK);
+    apb_write(ADDR_CTRL, 32'd1, APB_OK);
+
+    step = "frames with components, output blocked";
+    ready_force_low = 1'b1;
+    start_synthetic_source(8, 6);
+    blocked_since = cycle;
+    while (source_index < source_end && cycle - blocked_since < 300) begin
+      @(posedge clk);
+      if (pix_ready === 1'b1)
+        blocked_since = cycle;
+    end
+    if (cycle - blocked_since < 300 || records_received != 0 || model_frames < 2)
+      fail($sformatf("bench: %0d records left and %0d frames started, and the input did not hold for 300 cycles",
+                     records_received, model_frames));
+    $display("records blocked: input held after %0d beats, %0d frames", accepted, model_frames);
+
+    step = "frames with components, output released";
+    sink(READY_RANDOM, 50);
+    wait_source_done();
+    source_on = 1'b0;
+    apb_write(ADDR_CTRL, 32'd0, APB_OK);
+    wait_idle(40000);
+    check_status(1'b0);
+  endtask
+
   // Identity template: template 0 hits at every set pixel
   task automatic synth_template();
     apb_write(ADDR_TEMPLATE + 12'h000, 32'h0100_0000, APB_OK);
@@ -1993,6 +2076,7 @@ module hmt_tb;
     ready_was_high       = 1'b0;
     synth_lines          = 8;
     synth_empty_below    = 0;
+    synth_empty_frames   = '0;
     synth_stripes        = 1'b0;
     reset_edges          = 0;
     cover_pending        = 1'b0;
@@ -2012,6 +2096,9 @@ module hmt_tb;
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    records_fewer = $test$plusargs("records_fewer");
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases/";
     if (!$value$plusargs("case=%s", final_case))
       final_case = test_name == "reset_apb" ? "full_frame" : (test_name == "reset_both" ? "frames" : "shapes");
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -2027,6 +2114,8 @@ module hmt_tb;
     if (apb_reset_ns < 8.0 * period_ns)
       apb_reset_ns = 8.0 * period_ns;
     $display("run %s: clk %0.3f ns, pclk %0.1f ns, seed %0d", test_name, period_ns, PCLK_NS, seed);
+    if (records_fewer)
+      $display("run %s: every records field is expected one lower", test_name);
 
     // Power-on reset of both domains
     clocks_running = 1'b1;
@@ -2043,7 +2132,10 @@ module hmt_tb;
         run_limit();
         run_drop_limits();
       end
-      "stall":        run_stall();
+      "stall": begin
+        run_stall();
+        run_records_blocked();
+      end
       "shapes":       run_shapes();
       "config":       run_config();
       "disable":      run_disable();
@@ -2054,10 +2146,13 @@ module hmt_tb;
       "frames": begin
         run_frames();
         run_error_limits();
+        run_records_empty();
       end
       "random":       run_random();
       "error_limits": run_error_limits();
       "drop_limits":  run_drop_limits();
+      "records_empty":   run_records_empty();
+      "records_blocked": run_records_blocked();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
 
diff --git a/tb/hmt_tile_tb.sv b/tb/hmt_tile_tb.sv
index cd37125..1918fff 100644
--- a/tb/hmt_tile_tb.sv
+++ b/tb/hmt_tile_tb.sv
@@ -1,22 +1,30 @@
 // ----------------------------------------------------------------------------
-// hmt_tile_tb.sv  Tile bench for the reset rules of its ports
+// hmt_tile_tb.sv  Tile bench for port reset rules and records field
 // ----------------------------------------------------------------------------
 
 `timescale 1ns / 1ps
 
 module hmt_tile_tb;
 
-  localparam int LINE_BEATS   = 16;
-  localparam int FRAME_LINES  = 12;
-  localparam int PAD_LINES    = 4;
-  localparam int RESETS       = 24;
-  localparam int MIN_RESET    = 8;
-  localparam int READY_WITHIN = 8;
+  localparam int LINE_BEATS       = 16;
+  localparam int FRAME_LINES      = 12;
+  localparam int PAD_LINES        = 4;
+  localparam int RESETS           = 24;
+  localparam int MIN_RESET        = 8;
+  localparam int READY_WITHIN     = 8;
+  localparam int COUNT_LIMIT      = 65535;
+  localparam int LONG_ROWS        = 8200;
+  localparam int FRAME_END_WITHIN = 2000;
 
   localparam logic [7:0] CONFIG_HIT_LO = 8'h40;
   localparam logic [7:0] CONFIG_CLASS  = 8'h44;
   localparam int         CENTRE_BIT    = 24;
 
+  // Pixel patterns
+  localparam int PATTERN_RANDOM = 0;
+  localparam int PATTERN_DOTS   = 1;
+  localparam int PATTERN_HELD   = 2;
+
   // ==========================================================================
   // Tile
   // ==========================================================================
@@ -73,10 +81,16 @@ module hmt_tile_tb;
 
   real    period_ns;
   int     seed;
+  string  test_name;
+  bit     records_fewer;
   longint cycle;
   longint stop_at;
   int     records;
   int     records_in_reset_window;
+  int     pattern;
+  bit     gaps;
+  bit     sink_hold;
+  int     ready_low_row;
 
   initial begin
     clk = 1'b0;
@@ -135,6 +149,50 @@ module hmt_tile_tb;
     if (rec_valid === 1'b1 && rec_ready === 1'b1)
       records++;
 
+  // ==========================================================================
+  // Records field of frame-end records
+  // ==========================================================================
+
+  // A record is sent in every cycle with rec_valid at 1, whatever rec_ready
+  // is. The count starts again at each frame-end record and in each reset.
+  int     frame_components;
+  int     frame_ends;
+  int     frame_counts [$];
+  longint last_component_cycle;
+  longint last_frame_end_cycle;
+
+  initial begin
+    frame_components     = 0;
+    frame_ends           = 0;
+    last_component_cycle = -1;
+    last_frame_end_cycle = -1;
+  end
+
+  always @(negedge clk) begin
+    logic [15:0] expected;
+    if (window) begin
+      frame_components = 0;
+    end else if (rec_valid === 1'b1) begin
+      if ($isunknown(rec_data))
+        fail($sformatf("record with unknown bits: %h", rec_data));
+      if (!rec_data[63]) begin
+        frame_components++;
+        last_component_cycle = cycle;
+      end else begin
+        expected = 16'(frame_components > COUNT_LIMIT ? COUNT_LIMIT : frame_components);
+        if (records_fewer)
+          expected = expected - 16'd1;
+        if (rec_data[31:16] !== expected)
+          fail($sformatf("frame-end record %h of frame %0d: records %0d, expected %0d for %0d component records",
+                         rec_data, rec_data[47:32], rec_data[31:16], expected, frame_components));
+        frame_counts.push_back(frame_components);
+        frame_components     = 0;
+        frame_ends++;
+        last_frame_end_cycle = cycle;
+      end
+    end
+  end
+
   // ==========================================================================
   // Stimulus
   // ==========================================================================
@@ -169,9 +227,27 @@ module hmt_tile_tb;
     config_write(CONFIG_CLASS, 32'h1);
   endtask
 
+  // Dots are single pixels, each a component of its own. PATTERN_DOTS has 8
+  // a row, 16 columns away from those of the rows next to it. PATTERN_HELD
+  // has 3 in row 2, 4 in row 6 and 5 in the frame's last row.
+  function automatic bit pixel(input int row, input int lines, input int beat, input int bit_index,
+                               input int density);
+    int column;
+    if (pattern == PATTERN_RANDOM)
+      return ($urandom % 100) < density;
+    if (bit_index < 3 || bit_index > 18)
+      return 1'b0;
+    column = 16 * beat + bit_index - 3;
+    if (pattern == PATTERN_DOTS)
+      return column % 32 == 16 * (row % 2);
+    return (row == 2 && column % 64 == 0 && column < 192)
+        || (row == 6 && column % 64 == 32)
+        || (row == lines - 1 && column % 32 == 8 && column < 160);
+  endfunction
+
   // One line of beats, each sent only while in_ready was 1 at the last edge.
   // Traffic stops wherever it is at cycle stop_at.
-  task automatic send_line(input bit first, input bit last, input bit pad, input int density);
+  task automatic send_line(input int row, input int lines, input bit pad, input int density);
     for (int beat = 0; beat < LINE_BEATS; beat++) begin
       while (in_ready !== 1'b1 && cycle < stop_at)
         @(negedge clk);
@@ -179,23 +255,42 @@ module hmt_tile_tb;
         return;
       in_valid = 1'b1;
       in_sol   = (beat == 0);
-      in_sof   = first;
-      in_eof   = last;
+      in_sof   = !pad && row == 0;
+      in_eof   = !pad && row == lines - 1;
       in_pad   = pad;
       for (int bit_index = 0; bit_index < 22; bit_index++)
-        in_data[bit_index] = pad ? 1'b0 : (($urandom % 100) < density);
+        in_data[bit_index] = pad ? 1'b0 : pixel(row, lines, beat, bit_index, density);
       @(negedge clk);
       in_valid = 1'b0;
-      if ($urandom % 4 == 0)
+      if (gaps && $urandom % 4 == 0)
         @(negedge clk);
     end
   endtask
 
+  // rec_ready falls at the start of pad line ready_low_row, if it is set.
+  task automatic send_frame_of(input int lines, input int density);
+    for (int line = 0; line < lines; line++)
+      send_line(line, lines, 1'b0, density);
+    for (int line = 0; line < PAD_LINES; line++) begin
+      if (line == ready_low_row)
+        rec_ready = 1'b0;
+      send_line(line, lines, 1'b1, 0);
+    end
+  endtask
+
   task automatic send_frame(input int density);
-    for (int line = 0; line < FRAME_LINES; line++)
-      send_line(line == 0, line == FRAME_LINES - 1, 1'b0, density);
-    for (int line = 0; line < PAD_LINES; line++)
-      send_line(1'b0, 1'b0, 1'b1, 0);
+    send_frame_of(FRAME_LINES, density);
+  endtask
+
+  task automatic wait_frame_ends(input int count);
+    longint start;
+    start = cycle;
+    while (frame_ends < count) begin
+      if (cycle - start > FRAME_END_WITHIN)
+        fail($sformatf("%0d frame-end records seen in %0d cycles after the last line, %0d expected",
+                       frame_ends, FRAME_END_WITHIN, count));
+      @(negedge clk);
+    end
   endtask
 
   task automatic hold_reset(input int cycles);
@@ -216,14 +311,91 @@ module hmt_tile_tb;
     rec_ready = 1'b1;
     forever begin
       @(negedge clk);
-      case ($urandom % 16)
-        0:       rec_ready = 1'b0;
-        1, 2, 3: rec_ready = 1'b1;
-        default: ;
-      endcase
+      if (!sink_hold)
+        case ($urandom % 16)
+          0:       rec_ready = 1'b0;
+          1, 2, 3: rec_ready = 1'b1;
+          default: ;
+        endcase
     end
   end
 
+  // ==========================================================================
+  // Records field
+  // ==========================================================================
+
+  // The first frame after the reset, one after a frame with components and
+  // one after an empty frame carry no component record.
+  task automatic run_empty_frames();
+    int first;
+    configure();
+    first = frame_ends;
+    send_frame(0);
+    send_frame(50);
+    send_frame(0);
+    send_frame(0);
+    wait_frame_ends(first + 4);
+    if (frame_counts[first + 1] == 0)
+      fail("bench: the frame between the empty ones had no component record");
+    $display("empty frames: records %0d, %0d, %0d, %0d", frame_counts[first], frame_counts[first + 1],
+             frame_counts[first + 2], frame_counts[first + 3]);
+  endtask
+
+  // rec_ready low while the frame-end record waits: from the frame start in
+  // the first frame, from the second pad line in the second. Once it rises
+  // the waiting records leave in a burst, the frame end last.
+  task automatic run_ready_low();
+    int first;
+    int early;
+    configure();
+    pattern   = PATTERN_HELD;
+    gaps      = 1'b0;
+    sink_hold = 1'b1;
+    for (int frame = 0; frame < 2; frame++) begin
+      first         = frame_ends;
+      rec_ready     = frame == 1;
+      ready_low_row = frame == 1 ? 1 : -1;
+      send_frame(0);
+      repeat (200) @(negedge clk);
+      early = frame_components;
+      if (frame_ends != first || (frame == 0 && early != 0) || (frame == 1 && (early == 0 || early == 12)))
+        fail($sformatf("bench: %0d component records and %0d frame-end records left before rec_ready rose in frame %0d",
+                       early, frame_ends - first, frame));
+      rec_ready     = 1'b1;
+      ready_low_row = -1;
+      wait_frame_ends(first + 1);
+      if (frame_counts[first] != 12 || last_frame_end_cycle > last_component_cycle + 2)
+        fail($sformatf("bench: frame %0d sent %0d component records, the last %0d cycles before its frame end",
+                       frame, frame_counts[first], last_frame_end_cycle - last_component_cycle));
+      $display("rec_ready low: %0d of 12 component records left before it rose in frame %0d", early, frame);
+    end
+    pattern   = PATTERN_RANDOM;
+    gaps      = 1'b1;
+    sink_hold = 1'b0;
+  endtask
+
+  // A frame of LONG_ROWS rows with 8 components a row saturates the field,
+  // and the next frame counts from 0 again. The long frame takes most of a
+  // run, so only seed 1 sends it.
+  task automatic run_saturation();
+    int first;
+    configure();
+    first   = frame_ends;
+    pattern = PATTERN_DOTS;
+    gaps    = 1'b0;
+    send_frame_of(LONG_ROWS, 0);
+    pattern = PATTERN_HELD;
+    send_frame(0);
+    wait_frame_ends(first + 2);
+    if (frame_counts[first] <= COUNT_LIMIT || frame_counts[first + 1] == 0)
+      fail($sformatf("bench: the long frame sent %0d component records and the next one %0d",
+                     frame_counts[first], frame_counts[first + 1]));
+    $display("saturation: %0d component records in %0d rows, then %0d", frame_counts[first], LONG_ROWS,
+             frame_counts[first + 1]);
+    pattern = PATTERN_RANDOM;
+    gaps    = 1'b1;
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -231,6 +403,9 @@ module hmt_tile_tb;
   initial begin
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "all";
+    records_fewer = $test$plusargs("records_fewer");
     void'($urandom(seed));
     cycle     = 0;
     stop_at   = 0;
@@ -239,14 +414,39 @@ module hmt_tile_tb;
     scan_en   = 1'b0;
     test_mode = 1'b0;
     scan_in   = '0;
+    pattern   = PATTERN_RANDOM;
+    gaps      = 1'b1;
+    sink_hold = 1'b0;
     reset     = 1'b1;
+    ready_low_row = -1;
     idle_inputs();
-    $display("run hmt_tile_tb: clk %0.3f ns, seed %0d", period_ns, seed);
+    $display("run hmt_tile_tb %s: clk %0.3f ns, seed %0d", test_name, period_ns, seed);
+    if (records_fewer)
+      $display("run hmt_tile_tb %s: every records field is expected one lower", test_name);
 
     repeat (MIN_RESET + 2) @(negedge clk);
     reset = 1'b0;
     expect_ready();
 
+    // Directed frames
+    stop_at = 64'h7FFF_FFFF_FFFF_FFFF;
+    case (test_name)
+      "all": begin
+        run_empty_frames();
+        run_ready_low();
+        if (seed == 1)
+          run_saturation();
+      end
+      "empty_frames": run_empty_frames();
+      "ready_low":    run_ready_low();
+      "saturation":   run_saturation();
+      default:        fail($sformatf("unknown run %s", test_name));
+    endcase
+    if (test_name != "all") begin
+      $display("BENCH PASS");
+      $finish;
+    end
+
     // Each round sends traffic, then resets the tile in the middle of it for
     // a random length, at a random point of a frame.
     for (int round = 0; round < RESETS; round++) begin
@@ -267,7 +467,8 @@ module hmt_tile_tb;
 
     if (records == 0)
       fail("no record was taken, so the window of rec_valid went untested");
-    $display("records %0d, reset-window cycles checked %0d", records, records_in_reset_window);
+    $display("records %0d, frame-end records %0d, reset-window cycles checked %0d",
+             records, frame_ends, records_in_reset_window);
     $display("BENCH PASS");
     $finish;
   end
