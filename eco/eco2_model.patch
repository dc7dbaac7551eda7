diff --git a/model/hmt_model.py b/model/hmt_model.py
--- a/model/hmt_model.py
+++ b/model/hmt_model.py
@@ -94,9 +94,10 @@
             | (ymin & 0x7FF) << 25 | (ymax & 0x7FF) << 14 | min(hits, HITS_LIMIT))
 
 
-def frame_end_record(tile, frame, records, dropped):
+def frame_end_record(tile, frame, records, dropped, full_drops=0):
     overflow = 1 if dropped else 0
-    return (1 << 63 | (tile & 7) << 60 | overflow << 59 | (frame & 0xFFFF) << 32
+    full = 1 if full_drops else 0
+    return (1 << 63 | (tile & 7) << 60 | overflow << 59 | full << 58 | (frame & 0xFFFF) << 32
             | min(records, COUNT_LIMIT) << 16 | min(dropped, COUNT_LIMIT))
 
 
@@ -111,8 +112,9 @@
 def decode_record(word):
     if is_frame_end(word):
         return {"type": "frame_end", "tile": record_tile(word), "overflow": (word >> 59) & 1,
-                "reserved": (word >> 48) & 0x7FF, "frame": (word >> 32) & 0xFFFF,
-                "records": (word >> 16) & 0xFFFF, "dropped": word & 0xFFFF}
+                "full": (word >> 58) & 1, "reserved": (word >> 48) & 0x3FF,
+                "frame": (word >> 32) & 0xFFFF, "records": (word >> 16) & 0xFFFF,
+                "dropped": word & 0xFFFF}
     return {"type": "component", "tile": record_tile(word), "class": (word >> 58) & 3,
             "xmin": (word >> 47) & 0x7FF, "xmax": (word >> 36) & 0x7FF,
             "ymin": (word >> 25) & 0x7FF, "ymax": (word >> 14) & 0x7FF, "hits": word & 0x3FFF}
@@ -121,9 +123,9 @@
 def describe_record(word):
     fields = decode_record(word)
     if fields["type"] == "frame_end":
-        return ("%016x frame_end tile %d frame %d records %d overflow %d dropped %d"
+        return ("%016x frame_end tile %d frame %d records %d overflow %d full %d dropped %d"
                 % (word, fields["tile"], fields["frame"], fields["records"], fields["overflow"],
-                   fields["dropped"]))
+                   fields["full"], fields["dropped"]))
     return ("%016x component tile %d class %d x %d..%d y %d..%d hits %d"
             % (word, fields["tile"], fields["class"], fields["xmin"], fields["xmax"],
                fields["ymin"], fields["ymax"], fields["hits"]))
@@ -283,13 +285,15 @@
 class TileFrame:
     components: list = field(default_factory=list)
     dropped: int = 0
+    full_drops: int = 0
     kept_runs: list = field(default_factory=list)
 
 
 def tile_frame(tile, hits, run_min):
     """Components of one tile in one frame, with the 16-slot and 32-run limits.
 
-    Columns in the result are block columns.
+    Columns in the result are block columns. A run that meets both limits is
+    dropped by the 32-run limit, so full_drops counts only the others.
     """
     result = TileFrame()
     first = tile * TILE_COLUMNS
@@ -323,6 +327,7 @@
             if not joined:
                 if len(open_components) >= SLOTS:
                     result.dropped += 1
+                    result.full_drops += 1
                     continue
                 survivor = Component(cls, start, end, row, row)
                 open_components.append(survivor)
@@ -561,7 +566,8 @@
         for number, result in enumerate(self.frames[tile]):
             components = sorted(component_record(tile, k.cls, k.xmin, k.xmax, k.ymin, k.ymax, k.hits)
                                 for k in result.components)
-            frames.append((components, frame_end_record(tile, number, len(components), result.dropped)))
+            frames.append((components, frame_end_record(tile, number, len(components), result.dropped,
+                                                        result.full_drops)))
         return frames
 
     def records(self):
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -603,6 +603,102 @@
     return config, frames_to_beats([large_joins_image(lines)])
 
 
+# ----------------------------------------------------------------------------
+# drop_row_limit, drop_slots_full, drop_both, drop_none: causes of drops
+# ----------------------------------------------------------------------------
+
+DROP_LINES = 16
+
+
+def row_limit_block(image, first, row, extra):
+    """A bar, and 32 + extra runs under it in the next row, of which extra are dropped."""
+    runs = hmt.ROW_RUNS + extra
+    image[row, first + 8:first + 9 + 2 * runs] = True
+    image[row + 1, first + 9:first + 9 + 2 * runs:2] = True
+
+
+def slots_full_block(image, first, row, extra):
+    """16 + extra single pixels in one row, of which extra are dropped."""
+    image[row, first + 100:first + 100 + 4 * (hmt.SLOTS + extra):4] = True
+
+
+def held_slots_block(image, first, row, extra):
+    """16 single pixels, then extra new components in the next row, dropped because the pixels hold the slots."""
+    slots_full_block(image, first, row, 0)
+    image[row + 1, first + 220:first + 220 + 4 * extra:4] = True
+
+
+def both_limits_block(image, first, row, extra):
+    """16 bars with two runs under each, then extra runs that join none of them.
+
+    The extra runs end last in their row, so each meets both limits and is
+    dropped by the 32-run limit."""
+    for bar in range(hmt.SLOTS):
+        left = first + 2 + 8 * bar
+        image[row, left:left + 4] = True
+        image[row + 1, [left, left + 2]] = True
+    image[row + 1, first + 200:first + 200 + 4 * extra:4] = True
+
+
+def drop_frames(layouts):
+    """One frame for each list of (tile, block, row, extra) entries."""
+    images = []
+    for layout in layouts:
+        image = blank(DROP_LINES)
+        for tile, block, row, extra in layout:
+            block(image, tile * hmt.TILE_COLUMNS, row, extra)
+        images.append(image)
+    return images
+
+
+def drop_case(images):
+    config = settings(DROP_LINES, [1] * hmt.CLASSES)
+    config += template_writes(0, CENTRE, 0, 0x1)
+    return config, frames_to_beats(images)
+
+
+def case_drop_row_limit():
+    tiles = range(hmt.TILES)
+    first = [(s, row_limit_block, 1, 1 + s % 3) for s in tiles]
+    first += [(s, both_limits_block, 6, 1) for s in tiles if s % 2]
+    first += [(s, slots_full_block, 12, 0) for s in tiles if not s % 2]
+    second = [(s, row_limit_block, DROP_LINES - 2, 1) for s in tiles if s < 4]
+    second += [(s, slots_full_block, 4, 0) for s in tiles if s >= 4]
+    second += [(s, row_limit_block, DROP_LINES - 2, 0) for s in tiles if s >= 4]
+    return drop_case(drop_frames([first, second]))
+
+
+def case_drop_slots_full():
+    tiles = range(hmt.TILES)
+    first = [(s, slots_full_block, 1, 1 + s % 3) for s in tiles]
+    first += [(s, held_slots_block, 6, 1) for s in tiles if s % 2]
+    first += [(s, row_limit_block, 11, 0) for s in tiles if not s % 2]
+    second = [(s, row_limit_block, 4, 0) for s in tiles if s < 4]
+    second += [(s, slots_full_block, DROP_LINES - 1, 0) for s in tiles if s < 4]
+    second += [(s, slots_full_block, DROP_LINES - 1, 1) for s in tiles if s >= 4]
+    return drop_case(drop_frames([first, second]))
+
+
+def case_drop_both():
+    tiles = range(hmt.TILES)
+    first = [(s, row_limit_block, 1 if s % 2 else 8, 1 + s % 3) for s in tiles]
+    first += [(s, held_slots_block if s % 4 == 3 else slots_full_block, 8 if s % 2 else 1, 1) for s in tiles]
+    second = [(s, slots_full_block, 2, 0) for s in tiles if s % 4 == 0]
+    second += [(s, row_limit_block, 2, 2) for s in tiles if s % 4 == 1]
+    second += [(s, slots_full_block, 2, 2) for s in tiles if s % 4 == 2]
+    second += [(s, both_limits_block, 2, 1) for s in tiles if s % 4 == 3]
+    second += [(s, slots_full_block, 9, 1) for s in tiles if s % 4 == 3]
+    return drop_case(drop_frames([first, second]))
+
+
+def case_drop_none():
+    first = []
+    for s in range(hmt.TILES):
+        first += [(s, row_limit_block, 1, 0), (s, slots_full_block, 6, 0), (s, both_limits_block, 11, 0)]
+    image = drop_frames([first])[0]
+    return drop_case([image, np.fliplr(image)])
+
+
 CASES = {
     "workload":          case_workload,
     "run_limit_bunched": case_run_limit_bunched,
@@ -617,6 +713,19 @@
     "run_min":           case_run_min,
     "run_min_reset":     case_run_min_reset,
     "large_joins":       case_large_joins,
+    "drop_row_limit":    case_drop_row_limit,
+    "drop_slots_full":   case_drop_slots_full,
+    "drop_both":         case_drop_both,
+    "drop_none":         case_drop_none,
+}
+
+# Causes of each tile's drops in each frame: - none, r the 32-run limit
+# alone, s full slots alone, b both
+DROP_CAUSES = {
+    "drop_row_limit":  ["rrrrrrrr", "rrrr----"],
+    "drop_slots_full": ["ssssssss", "----ssss"],
+    "drop_both":       ["bbbbbbbb", "-rsb-rsb"],
+    "drop_none":       ["--------", "--------"],
 }
 
 
@@ -629,6 +738,19 @@
     return max(max(result.kept_runs) for tile in range(hmt.TILES) for result in model.frames[tile])
 
 
+def drop_causes(model):
+    """Per frame, the drops of each tile by the 32-run limit and by full slots."""
+    frames = len(model.frames[0])
+    return [[(result.dropped - result.full_drops, result.full_drops)
+             for result in (model.frames[tile][frame] for tile in range(hmt.TILES))]
+            for frame in range(frames)]
+
+
+def cause_letters(frame):
+    letters = {(False, False): "-", (True, False): "r", (False, True): "s", (True, True): "b"}
+    return "".join(letters[(row > 0, full > 0)] for row, full in frame)
+
+
 def closes_per_16_lines(model, lines):
     """Largest number of components closed before the frame end in 16 lines of one tile."""
     worst = 0
@@ -755,6 +877,10 @@
     "run_min":           "runs of length 1 to 10 in every class and tile, RUN_MIN of 3, 5, 8 and 10",
     "run_min_reset":     "the run_min image with RUN_MIN at its reset value of 1, run after a core reset without writing RUN_MIN",
     "large_joins":       "three bars of 4,118, 4,118 and 8,236 hits in slots 0, 3 and 4 of every tile, joined in the last row to a saturated count",
+    "drop_row_limit":    "drops by the 32-run limit alone, among them runs that also find every slot open and drops in the frame's last row, and 16 open slots or 32 runs in the last row without a drop",
+    "drop_slots_full":   "drops by full slots alone, among them slots held by the previous row and drops in the frame's last row, and 32 runs of a row or 16 open slots in the last row without a drop",
+    "drop_both":         "drops by both causes in one frame in either order, then no drop, each cause alone and both by tile",
+    "drop_none":         "32 runs of a row and 16 open slots, separately and together, without a drop",
 }
 
 
@@ -797,6 +923,15 @@
                 print("    " + hmt.describe_record(word))
         if len(beats) > BEAT_LIMIT:
             failures.append("%s: %d beats, over the limit of %d" % (name, len(beats), BEAT_LIMIT))
+        if name in DROP_CAUSES:
+            causes = drop_causes(model)
+            for frame, counts in enumerate(causes):
+                print("    frame %d drops by the run limit %s, by full slots %s: %s"
+                      % (frame, " ".join("%d" % row for row, _ in counts),
+                         " ".join("%d" % full for _, full in counts), cause_letters(counts)))
+            seen = [cause_letters(counts) for counts in causes]
+            if seen != DROP_CAUSES[name]:
+                failures.append("%s: drop causes %s, %s intended" % (name, " ".join(seen), " ".join(DROP_CAUSES[name])))
         summary.append((name, lines, len(beats), len(records), dropped))
         for file_name, text in case_files(config, beats, model).items():
             outputs[arguments.output / name / file_name] = text
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -31,13 +31,13 @@
     return hmt.run_case(configure(lines, **options), gen_cases.frames_to_beats(images))
 
 
-def expect(components, dropped=None):
+def expect(components, dropped=None, full=None):
     """Record stream of one frame: the given components and a frame end for every tile."""
     words = []
     for tile in range(hmt.TILES):
         own = sorted(word for word in components if hmt.record_tile(word) == tile)
         words += own
-        words.append(frame_end(tile, 0, len(own), (dropped or {}).get(tile, 0)))
+        words.append(frame_end(tile, 0, len(own), (dropped or {}).get(tile, 0), (full or {}).get(tile, 0)))
     return words
 
 
@@ -54,6 +54,12 @@
     assert frame_end(0, 0, 65536, 2) == 0x88000000FFFF0002
     assert hmt.decode_record(0xB8000005012C0007)["records"] == 300
     assert hmt.decode_record(0xB8000005012C0007)["reserved"] == 0
+    assert frame_end(1, 0, 0, 1, 1) == 0x9C00000000000001
+    assert frame_end(1, 0, 0, 1, 5) == 0x9C00000000000001
+    assert hmt.decode_record(0x9C00000000000001)["full"] == 1
+    assert hmt.decode_record(0x9C00000000000001)["overflow"] == 1
+    assert hmt.decode_record(0x9C00000000000001)["reserved"] == 0
+    assert hmt.decode_record(0x9800000000000001)["full"] == 0
 
 
 # ----------------------------------------------------------------------------
@@ -119,7 +125,7 @@
     model = run([image])
     dots = [component(0, 0, column, column, 2, 2, 1) for column in range(0, 64, 4)]
     comb = component(1, 0, 256, 340, 4, 5, 85 + 32)
-    assert model.records() == expect(dots + [comb], dropped={0: 1, 1: 1})
+    assert model.records() == expect(dots + [comb], dropped={0: 1, 1: 1}, full={0: 1})
     assert model.status_words() == [0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 0]
 
 
@@ -129,7 +135,7 @@
     image[3, 100] = True
     model = run([image])
     dots = [component(0, 0, column, column, 2, 2, 1) for column in range(0, 64, 4)]
-    assert model.records() == expect(dots, dropped={0: 1})
+    assert model.records() == expect(dots, dropped={0: 1}, full={0: 1})
 
 
 def test_merge_frees_a_slot_in_the_same_row():
@@ -283,11 +289,38 @@
                 for column in range(0, 8, 2) for cls in range(hmt.CLASSES)]
         dots = [component(tile, cls, first + column, first + column, 0, 0, 1)
                 for column in range(0, 8, 2) for cls in range(hmt.CLASSES)]
-        assert model.tile_records(tile) == [(sorted(tall), frame_end(tile, 0, 16, 65535)),
-                                            (sorted(dots), frame_end(tile, 1, 16, 4))]
+        assert model.tile_records(tile) == [(sorted(tall), frame_end(tile, 0, 16, 65535, 1)),
+                                            (sorted(dots), frame_end(tile, 1, 16, 4, 1))]
     assert model.read(hmt.STATUS)[0] == hmt.STATUS_IDLE | hmt.STATUS_OVERFLOW
 
 
+def test_drop_causes_of_each_frame():
+    bar_runs = gen_cases.blank(8)
+    bar_runs[1, 0:70] = True
+    bar_runs[2, 1:69:2] = True
+    dots = gen_cases.blank(8)
+    dots[5, 256:324:4] = True
+    both = bar_runs | dots
+    model = run([bar_runs, dots, both, gen_cases.blank(8)])
+    ends = [hmt.decode_record(end) for _, end in model.tile_records(0) + model.tile_records(1)]
+    assert [(end["overflow"], end["full"], end["dropped"]) for end in ends] == [
+        (1, 0, 2), (0, 0, 0), (1, 0, 2), (0, 0, 0),
+        (0, 0, 0), (1, 1, 1), (1, 1, 1), (0, 0, 0)]
+    assert [result.full_drops for result in model.frames[1]] == [0, 1, 1, 0]
+
+
+def test_run_past_both_limits_counts_as_row_limit():
+    image = gen_cases.blank(8)
+    for bar in range(hmt.SLOTS):
+        image[2, 2 + 8 * bar:6 + 8 * bar] = True
+        image[3, [2 + 8 * bar, 4 + 8 * bar]] = True
+    image[3, 200] = True
+    model = run([image])
+    assert model.frames[0][0].dropped == 1
+    assert model.frames[0][0].full_drops == 0
+    assert hmt.decode_record(model.tile_records(0)[0][1])["full"] == 0
+
+
 def test_apb_access_rules():
     model = hmt.HmtModel()
     assert model.read(hmt.INFO) == (0x0800 | hmt.TEMPLATES, True)
