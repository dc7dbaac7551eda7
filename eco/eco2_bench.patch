diff --git a/tb/hmt_tb.sv b/tb/hmt_tb.sv
--- a/tb/hmt_tb.sv
+++ b/tb/hmt_tb.sv
@@ -53,6 +53,13 @@
   localparam int PAUSE_NONE         = 0;
   localparam int PAUSE_AFTER_LINE_0 = 1;
 
+  // Drop patterns of the synthetic image
+  localparam int DROP_NONE   = 0;
+  localparam int DROP_FULL   = 1;
+  localparam int DROP_ROW    = 2;
+  localparam int DROP_BOTH   = 3;
+  localparam int DROP_FRAMES = 8;
+
   localparam real PCLK_NS          = 5.0;
   localparam real PCLK_PHASE_NS    = 1.234;
   localparam int  APB_TIMEOUT      = 400;
@@ -123,6 +130,7 @@
   string       step;
   int          seed;
   bit          records_fewer;
+  bit          full_old;
   real         period_ns;
   real         core_reset_ns;
   real         apb_reset_ns;
@@ -201,6 +209,9 @@
   int          synth_empty_below;
   logic [31:0] synth_empty_frames;
   bit          synth_stripes;
+  bit          synth_drops;
+  int          drop_kind [DROP_FRAMES];
+  int          drop_row  [DROP_FRAMES];
 
   // Core reset observation
   int          reset_edges;
@@ -250,8 +261,8 @@
 
   function automatic string describe(input logic [63:0] record);
     if (record[63])
-      return $sformatf("frame-end tile %0d frame %0d records %0d overflow %0d dropped %0d (%h)",
-                       record[62:60], record[47:32], record[31:16], record[59], record[15:0], record);
+      return $sformatf("frame-end tile %0d frame %0d records %0d overflow %0d full %0d dropped %0d (%h)",
+                       record[62:60], record[47:32], record[31:16], record[59], record[58], record[15:0], record);
     return $sformatf("component tile %0d class %0d x %0d..%0d y %0d..%0d hits %0d (%h)",
                      record[62:60], record[59:58], record[57:47], record[46:36],
                      record[35:25], record[24:14], record[13:0], record);
@@ -322,6 +333,8 @@
     n = expect_count[s];
     if (record[63] && records_fewer)
       record[31:16] = record[31:16] - 16'd1;
+    if (record[63] && full_old)
+      record[58] = 1'b0;
     if (n >= TILE_RECORDS)
       fail($sformatf("more than %0d expected records for tile %0d", TILE_RECORDS, s));
     expect_record[s][n] = record;
@@ -446,6 +459,39 @@
     return frame == 1 && row == 0 && column % 2 == 0 && column <= 8;
   endfunction
 
+  // Slot rows: 16 dots that take every slot, then 32 runs that join them
+  // in pairs. The full variant adds a 17th dot and 4 runs that join nothing,
+  // all dropped on full slots, and ahead of the pairs of row 1 so that the
+  // pairs are held only if dropped runs are not.
+  function automatic bit slot_pixel(input int row, input int column, input bit full);
+    if (row == 0)
+      return column % 16 == 8 || (full && column == 252);
+    if (row == 1)
+      return column % 16 == 7 || column % 16 == 9 || (full && column % 16 == 13 && column < 64);
+    return 1'b0;
+  endfunction
+
+  // Row-limit rows: one run over columns 0 to 199, then 100 dots under it
+  // that all join its component, of which 68 exceed the 32 runs of a row
+  function automatic bit limit_pixel(input int row, input int column);
+    if (row == 0)
+      return column < 200;
+    if (row == 1)
+      return column < 200 && column % 2 == 0;
+    return 1'b0;
+  endfunction
+
+  // Every tile gets the same pattern, from frame row drop_row of the frame
+  function automatic bit drop_pixel(input int frame, input int row, input int column);
+    row = row - drop_row[frame];
+    case (drop_kind[frame])
+      DROP_NONE: return slot_pixel(row, column, 1'b0);
+      DROP_FULL: return slot_pixel(row, column, 1'b1);
+      DROP_ROW:  return limit_pixel(row, column);
+      default:   return slot_pixel(row, column, 1'b1) || limit_pixel(row - 3, column);
+    endcase
+  endfunction
+
   function automatic logic [129:0] synth_beat(input int index);
     int          frame_beats;
     int          frame;
@@ -461,6 +507,7 @@
     for (int s = 0; s < TILES; s++)
       for (int i = 0; i < 16; i++)
         data[16 * s + i] = synth_stripes ? stripe_pixel(frame, line, 16 * beat + i)
+                         : synth_drops   ? drop_pixel(frame, line, 16 * beat + i)
                                          : synth_pixel(frame, line, s, 16 * beat + i);
     sol = (beat == 0);
     sof = (beat == 0 && line == 0);
@@ -523,6 +570,10 @@
       stripe_expect_frame(frame, record_frame);
       return;
     end
+    if (synth_drops) begin
+      drop_expect_frame(frame, record_frame);
+      return;
+    end
     for (int s = 0; s < TILES; s++) begin
       a_x = 8 + 24 * ((frame + s) % 9);
       a_w = 1 + (frame + s) % 5;
@@ -552,7 +603,8 @@
 
   // The runs in columns 0, 2, 4 and 6 of row 0 take the 16 slots, one
   // component for each column and class, and every later run of the row
-  // joins none of them. In frame 0 each tile drops 496 runs a row.
+  // joins none of them. In frame 0 each tile drops 496 runs a row, all on
+  // full slots, as are the 4 drops of frame 1.
   function automatic void stripe_expect_frame(input int frame, input int record_frame);
     logic [63:0] record;
     int          height;
@@ -565,11 +617,46 @@
           expect_push(component_record(s, c, column, 1, 0, height));
       record        = frame_end_record(s, record_frame, 4 * CLASSES);
       record[59]    = 1'b1;
+      record[58]    = 1'b1;
       record[15:0]  = 16'(dropped > COUNT_LIMIT ? COUNT_LIMIT : dropped);
       expect_push(record);
     end
   endfunction
 
+  // The slot components are the pairs of row 1 with their dots, the
+  // row-limit component the wide run with the 32 dots of row 1 that are held.
+  function automatic void drop_expect_frame(input int frame, input int record_frame);
+    logic [63:0] record;
+    int          kind;
+    int          row;
+    int          records;
+    int          dropped;
+    kind    = drop_kind[frame];
+    row     = drop_row[frame];
+    dropped = kind == DROP_NONE ? 0 : (kind == DROP_FULL ? 5 : (kind == DROP_ROW ? 68 : 73));
+    for (int s = 0; s < TILES; s++) begin
+      records = 0;
+      if (kind != DROP_ROW)
+        for (int k = 0; k < 16; k++) begin
+          record       = component_record(s, 0, 16 * k + 7, 3, row, 2);
+          record[13:0] = 14'd3;
+          expect_push(record);
+          records++;
+        end
+      if (kind == DROP_ROW || kind == DROP_BOTH) begin
+        record       = component_record(s, 0, 0, 200, kind == DROP_BOTH ? row + 3 : row, 2);
+        record[13:0] = 14'd232;
+        expect_push(record);
+        records++;
+      end
+      record       = frame_end_record(s, record_frame, records);
+      record[59]   = dropped != 0;
+      record[58]   = kind == DROP_FULL || kind == DROP_BOTH;
+      record[15:0] = 16'(dropped);
+      expect_push(record);
+    end
+  endfunction
+
   // ==========================================================================
   // Beat acceptance model
   // ==========================================================================
@@ -1554,6 +1641,82 @@
     check_status(1'b0);
   endtask
 
+  // Frames of drop patterns, 8 lines each, with the output stalling at random
+  task automatic run_drop_frames(input string name, input int frames);
+    watchdog_limit = cycle + 60000;
+    sink(READY_RANDOM, 70);
+    source_valid_percent = 100;
+    step = "configure";
+    core_reset();
+    synth_template();
+    apb_write(ADDR_FRAME_LINES, 32'd8, APB_OK);
+    apb_write(ADDR_TEMPLATE + 12'h010, 32'd1, APB_OK);
+    apb_write(ADDR_CTRL, 32'd1, APB_OK);
+
+    step = $sformatf("%s, %0d frames", name, frames);
+    synth_drops = 1'b1;
+    start_synthetic_source(8, frames);
+    wait_source_done();
+    source_on = 1'b0;
+    apb_write(ADDR_CTRL, 32'd0, APB_OK);
+    wait_idle(40000);
+    check_status(1'b0);
+    synth_drops = 1'b0;
+    $display("%s: %0d frames, %0d records checked", name, frames, records_received);
+  endtask
+
+  function automatic void drop_frame(input int frame, input int kind, input int row);
+    drop_kind[frame] = kind;
+    drop_row[frame]  = row;
+  endfunction
+
+  // The reference model's case of the same drop cause
+  task automatic run_drop_case(input string name);
+    watchdog_limit = cycle + 60000;
+    sink(READY_RANDOM, 80);
+    case_begin(name, 1'b0);
+    case_end();
+  endtask
+
+  // Row-limit drops alone: before and after a frame with full slots, and in
+  // the frame's last row
+  task automatic run_drop_row_limit();
+    drop_frame(0, DROP_ROW, 0);
+    drop_frame(1, DROP_FULL, 0);
+    drop_frame(2, DROP_ROW, 6);
+    run_drop_frames("drop_row_limit", 3);
+    run_drop_case("drop_row_limit");
+  endtask
+
+  // Drops on full slots alone, in rows 0 and 1 and in the last two rows
+  task automatic run_drop_full();
+    drop_frame(0, DROP_FULL, 0);
+    drop_frame(1, DROP_FULL, 6);
+    run_drop_frames("drop_full", 2);
+    run_drop_case("drop_slots_full");
+  endtask
+
+  // Both kinds in one frame, then row-limit drops alone, then both kinds
+  // with the row limit reached in the last row
+  task automatic run_drop_both();
+    drop_frame(0, DROP_BOTH, 0);
+    drop_frame(1, DROP_ROW, 0);
+    drop_frame(2, DROP_BOTH, 3);
+    run_drop_frames("drop_both", 3);
+    run_drop_case("drop_both");
+  endtask
+
+  // All 16 slots open and 32 runs in a row without a drop, before and after
+  // a frame with full slots, and in the last two rows
+  task automatic run_drop_none();
+    drop_frame(0, DROP_NONE, 0);
+    drop_frame(1, DROP_FULL, 0);
+    drop_frame(2, DROP_NONE, 0);
+    drop_frame(3, DROP_NONE, 6);
+    run_drop_frames("drop_none", 4);
+    run_drop_case("drop_none");
+  endtask
+
   // Identity template: template 0 hits at every set pixel
   task automatic synth_template();
     apb_write(ADDR_TEMPLATE + 12'h000, 32'h0100_0000, APB_OK);
@@ -2078,6 +2241,7 @@
     synth_empty_below    = 0;
     synth_empty_frames   = '0;
     synth_stripes        = 1'b0;
+    synth_drops          = 1'b0;
     reset_edges          = 0;
     cover_pending        = 1'b0;
     core_resets          = 0;
@@ -2097,6 +2261,7 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     records_fewer = $test$plusargs("records_fewer");
+    full_old      = $test$plusargs("full_old");
     if (!$value$plusargs("cases=%s", case_folder))
       case_folder = "tests/cases/";
     if (!$value$plusargs("case=%s", final_case))
@@ -2116,6 +2281,8 @@
     $display("run %s: clk %0.3f ns, pclk %0.1f ns, seed %0d", test_name, period_ns, PCLK_NS, seed);
     if (records_fewer)
       $display("run %s: every records field is expected one lower", test_name);
+    if (full_old)
+      $display("run %s: every full field is expected 0", test_name);
 
     // Power-on reset of both domains
     clocks_running = 1'b1;
@@ -2131,6 +2298,10 @@
       "run_limit": begin
         run_limit();
         run_drop_limits();
+        run_drop_row_limit();
+        run_drop_full();
+        run_drop_both();
+        run_drop_none();
       end
       "stall": begin
         run_stall();
@@ -2153,6 +2324,10 @@
       "drop_limits":  run_drop_limits();
       "records_empty":   run_records_empty();
       "records_blocked": run_records_blocked();
+      "drop_row_limit":  run_drop_row_limit();
+      "drop_full":       run_drop_full();
+      "drop_both":       run_drop_both();
+      "drop_none":       run_drop_none();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
 
diff --git a/tb/hmt_tile_tb.sv b/tb/hmt_tile_tb.sv
--- a/tb/hmt_tile_tb.sv
+++ b/tb/hmt_tile_tb.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// hmt_tile_tb.sv  Tile bench for port reset rules and records field
+// hmt_tile_tb.sv  Tile bench for port resets and frame-end fields
 // ----------------------------------------------------------------------------
 
 `timescale 1ns / 1ps
@@ -24,6 +24,13 @@
   localparam int PATTERN_RANDOM = 0;
   localparam int PATTERN_DOTS   = 1;
   localparam int PATTERN_HELD   = 2;
+  localparam int PATTERN_DROPS  = 3;
+
+  // Drop patterns, the rows of each counted from its first row
+  localparam int DROP_NONE = 0;
+  localparam int DROP_FULL = 1;
+  localparam int DROP_ROW  = 2;
+  localparam int DROP_BOTH = 3;
 
   // ==========================================================================
   // Tile
@@ -83,6 +90,7 @@
   int     seed;
   string  test_name;
   bit     records_fewer;
+  bit     full_old;
   longint cycle;
   longint stop_at;
   int     records;
@@ -91,6 +99,8 @@
   bit     gaps;
   bit     sink_hold;
   int     ready_low_row;
+  int     drop_kind;
+  int     drop_row;
 
   initial begin
     clk = 1'b0;
@@ -158,6 +168,7 @@
   int     frame_components;
   int     frame_ends;
   int     frame_counts [$];
+  logic [63:0] frame_end_words [$];
   longint last_component_cycle;
   longint last_frame_end_cycle;
 
@@ -185,7 +196,14 @@
         if (rec_data[31:16] !== expected)
           fail($sformatf("frame-end record %h of frame %0d: records %0d, expected %0d for %0d component records",
                          rec_data, rec_data[47:32], rec_data[31:16], expected, frame_components));
+
+        // Overflow with any drop, full only with overflow
+        if (rec_data[57:48] !== '0 || rec_data[59] !== (rec_data[15:0] != 0) || (rec_data[58] && !rec_data[59]))
+          fail($sformatf("frame-end record %h of frame %0d: overflow %0d full %0d dropped %0d reserved %h",
+                         rec_data, rec_data[47:32], rec_data[59], rec_data[58], rec_data[15:0], rec_data[57:48]));
+
         frame_counts.push_back(frame_components);
+        frame_end_words.push_back(rec_data);
         frame_components     = 0;
         frame_ends++;
         last_frame_end_cycle = cycle;
@@ -227,6 +245,37 @@
     config_write(CONFIG_CLASS, 32'h1);
   endtask
 
+  // Slot rows: 16 dots that take every slot, then 32 runs that join them
+  // in pairs. The full variant adds a 17th dot and 4 runs that join nothing,
+  // all dropped on full slots, and ahead of the pairs of row 1 so that the
+  // pairs are held only if dropped runs are not.
+  function automatic bit slot_pixel(input int row, input int column, input bit full);
+    if (row == 0)
+      return column % 16 == 8 || (full && column == 252);
+    if (row == 1)
+      return column % 16 == 7 || column % 16 == 9 || (full && column % 16 == 13 && column < 64);
+    return 1'b0;
+  endfunction
+
+  // Row-limit rows: one run over columns 0 to 199, then 100 dots under it
+  // that all join its component, of which 68 exceed the 32 runs of a row
+  function automatic bit limit_pixel(input int row, input int column);
+    if (row == 0)
+      return column < 200;
+    if (row == 1)
+      return column < 200 && column % 2 == 0;
+    return 1'b0;
+  endfunction
+
+  function automatic bit drop_pixel(input int kind, input int row, input int column);
+    case (kind)
+      DROP_NONE: return slot_pixel(row, column, 1'b0);
+      DROP_FULL: return slot_pixel(row, column, 1'b1);
+      DROP_ROW:  return limit_pixel(row, column);
+      default:   return slot_pixel(row, column, 1'b1) || limit_pixel(row - 3, column);
+    endcase
+  endfunction
+
   // Dots are single pixels, each a component of its own. PATTERN_DOTS has 8
   // a row, 16 columns away from those of the rows next to it. PATTERN_HELD
   // has 3 in row 2, 4 in row 6 and 5 in the frame's last row.
@@ -238,6 +287,8 @@
     if (bit_index < 3 || bit_index > 18)
       return 1'b0;
     column = 16 * beat + bit_index - 3;
+    if (pattern == PATTERN_DROPS)
+      return drop_pixel(drop_kind, row - drop_row, column);
     if (pattern == PATTERN_DOTS)
       return column % 32 == 16 * (row % 2);
     return (row == 2 && column % 64 == 0 && column < 192)
@@ -397,6 +448,112 @@
   endtask
 
   // ==========================================================================
+  // Drop fields
+  // ==========================================================================
+
+  int drop_kinds [$];
+
+  function automatic int drop_count(input int kind);
+    case (kind)
+      DROP_NONE: return 0;
+      DROP_FULL: return 5;
+      DROP_ROW:  return 68;
+      default:   return 73;
+    endcase
+  endfunction
+
+  function automatic int drop_components(input int kind);
+    case (kind)
+      DROP_NONE, DROP_FULL: return 16;
+      DROP_ROW:             return 1;
+      default:              return 17;
+    endcase
+  endfunction
+
+  // One frame with a drop pattern, its first row at the given frame row
+  task automatic send_drop_frame(input int kind, input int row);
+    drop_kind = kind;
+    drop_row  = row;
+    drop_kinds.push_back(kind);
+    send_frame(0);
+  endtask
+
+  // Overflow, full and dropped fields of the frames sent, in order, the
+  // first of them ending with frame-end record number first
+  task automatic check_drop_frames(input string name, input int first);
+    logic [63:0] word;
+    int          dropped;
+    bit          full;
+    wait_frame_ends(first + drop_kinds.size());
+    foreach (drop_kinds[i]) begin
+      word    = frame_end_words[first + i];
+      dropped = drop_count(drop_kinds[i]);
+      full    = !full_old && (drop_kinds[i] == DROP_FULL || drop_kinds[i] == DROP_BOTH);
+      if (frame_counts[first + i] != drop_components(drop_kinds[i]))
+        fail($sformatf("%s frame %0d: %0d component records, expected %0d",
+                       name, i, frame_counts[first + i], drop_components(drop_kinds[i])));
+      if (word[59] !== (dropped != 0) || word[58] !== full || word[15:0] !== 16'(dropped))
+        fail($sformatf("%s frame %0d: frame-end record %h has overflow %0d full %0d dropped %0d, expected overflow %0d full %0d dropped %0d",
+                       name, i, word, word[59], word[58], word[15:0], dropped != 0, full, dropped));
+      $display("%s frame %0d: overflow %0d full %0d dropped %0d, %0d component records",
+               name, i, word[59], word[58], word[15:0], frame_counts[first + i]);
+    end
+    drop_kinds.delete();
+    pattern = PATTERN_RANDOM;
+  endtask
+
+  // Row-limit drops alone: before and after a frame with full slots, and in
+  // the frame's last row
+  task automatic run_drop_row_limit();
+    int first;
+    configure();
+    first   = frame_ends;
+    pattern = PATTERN_DROPS;
+    send_drop_frame(DROP_ROW, 0);
+    send_drop_frame(DROP_FULL, 0);
+    send_drop_frame(DROP_ROW, FRAME_LINES - 2);
+    check_drop_frames("drop_row_limit", first);
+  endtask
+
+  // Drops on full slots alone, in rows 0 and 1 and in the last two rows
+  task automatic run_drop_full();
+    int first;
+    configure();
+    first   = frame_ends;
+    pattern = PATTERN_DROPS;
+    send_drop_frame(DROP_FULL, 0);
+    send_drop_frame(DROP_FULL, FRAME_LINES - 2);
+    check_drop_frames("drop_full", first);
+  endtask
+
+  // Both kinds in one frame, then row-limit drops alone, then both kinds
+  // with the row limit reached in the last row
+  task automatic run_drop_both();
+    int first;
+    configure();
+    first   = frame_ends;
+    pattern = PATTERN_DROPS;
+    send_drop_frame(DROP_BOTH, 0);
+    send_drop_frame(DROP_ROW, 0);
+    send_drop_frame(DROP_BOTH, FRAME_LINES - 5);
+    check_drop_frames("drop_both", first);
+  endtask
+
+  // All 16 slots open and 32 runs in a row without a drop, before and after
+  // a frame with full slots, and in the last two rows
+  task automatic run_drop_none();
+    int first;
+    configure();
+    first   = frame_ends;
+    pattern = PATTERN_DROPS;
+    send_drop_frame(DROP_NONE, 0);
+    send_drop_frame(DROP_FULL, 0);
+    send_drop_frame(DROP_NONE, 0);
+    send_drop_frame(DROP_NONE, FRAME_LINES - 2);
+    check_drop_frames("drop_none", first);
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -406,6 +563,7 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "all";
     records_fewer = $test$plusargs("records_fewer");
+    full_old      = $test$plusargs("full_old");
     void'($urandom(seed));
     cycle     = 0;
     stop_at   = 0;
@@ -419,10 +577,14 @@
     sink_hold = 1'b0;
     reset     = 1'b1;
     ready_low_row = -1;
+    drop_kind     = DROP_NONE;
+    drop_row      = 0;
     idle_inputs();
     $display("run hmt_tile_tb %s: clk %0.3f ns, seed %0d", test_name, period_ns, seed);
     if (records_fewer)
       $display("run hmt_tile_tb %s: every records field is expected one lower", test_name);
+    if (full_old)
+      $display("run hmt_tile_tb %s: every full field is expected 0", test_name);
 
     repeat (MIN_RESET + 2) @(negedge clk);
     reset = 1'b0;
@@ -436,11 +598,19 @@
         run_ready_low();
         if (seed == 1)
           run_saturation();
+        run_drop_row_limit();
+        run_drop_full();
+        run_drop_both();
+        run_drop_none();
       end
-      "empty_frames": run_empty_frames();
-      "ready_low":    run_ready_low();
-      "saturation":   run_saturation();
-      default:        fail($sformatf("unknown run %s", test_name));
+      "empty_frames":   run_empty_frames();
+      "ready_low":      run_ready_low();
+      "saturation":     run_saturation();
+      "drop_row_limit": run_drop_row_limit();
+      "drop_full":      run_drop_full();
+      "drop_both":      run_drop_both();
+      "drop_none":      run_drop_none();
+      default:          fail($sformatf("unknown run %s", test_name));
     endcase
     if (test_name != "all") begin
       $display("BENCH PASS");
