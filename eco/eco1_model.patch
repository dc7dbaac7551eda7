diff --git a/model/hmt_model.py b/model/hmt_model.py
index a0874ba..796d9a2 100644
--- a/model/hmt_model.py
+++ b/model/hmt_model.py
@@ -94,10 +94,10 @@ def component_record(tile, cls, xmin, xmax, ymin, ymax, hits):
             | (ymin & 0x7FF) << 25 | (ymax & 0x7FF) << 14 | min(hits, HITS_LIMIT))
 
 
-def frame_end_record(tile, frame, dropped):
+def frame_end_record(tile, frame, records, dropped):
     overflow = 1 if dropped else 0
     return (1 << 63 | (tile & 7) << 60 | overflow << 59 | (frame & 0xFFFF) << 32
-            | min(dropped, COUNT_LIMIT))
+            | min(records, COUNT_LIMIT) << 16 | min(dropped, COUNT_LIMIT))
 
 
 def is_frame_end(word):
@@ -111,8 +111,8 @@ def record_tile(word):
 def decode_record(word):
     if is_frame_end(word):
         return {"type": "frame_end", "tile": record_tile(word), "overflow": (word >> 59) & 1,
-                "reserved": ((word >> 48) & 0x7FF) | ((word >> 16) & 0xFFFF) << 11,
-                "frame": (word >> 32) & 0xFFFF, "dropped": word & 0xFFFF}
+                "reserved": (word >> 48) & 0x7FF, "frame": (word >> 32) & 0xFFFF,
+                "records": (word >> 16) & 0xFFFF, "dropped": word & 0xFFFF}
     return {"type": "component", "tile": record_tile(word), "class": (word >> 58) & 3,
             "xmin": (word >> 47) & 0x7FF, "xmax": (word >> 36) & 0x7FF,
             "ymin": (word >> 25) & 0x7FF, "ymax": (word >> 14) & 0x7FF, "hits": word & 0x3FFF}
@@ -121,8 +121,9 @@ def decode_record(word):
 def describe_record(word):
     fields = decode_record(word)
     if fields["type"] == "frame_end":
-        return ("%016x frame_end tile %d frame %d overflow %d dropped %d"
-                % (word, fields["tile"], fields["frame"], fields["overflow"], fields["dropped"]))
+        return ("%016x frame_end tile %d frame %d records %d overflow %d dropped %d"
+                % (word, fields["tile"], fields["frame"], fields["records"], fields["overflow"],
+                   fields["dropped"]))
     return ("%016x component tile %d class %d x %d..%d y %d..%d hits %d"
             % (word, fields["tile"], fields["class"], fields["xmin"], fields["xmax"],
                fields["ymin"], fields["ymax"], fields["hits"]))
@@ -560,7 +561,7 @@ class HmtModel:
         for number, result in enumerate(self.frames[tile]):
             components = sorted(component_record(tile, k.cls, k.xmin, k.xmax, k.ymin, k.ymax, k.hits)
                                 for k in result.components)
-            frames.append((components, frame_end_record(tile, number, result.dropped)))
+            frames.append((components, frame_end_record(tile, number, len(components), result.dropped)))
         return frames
 
     def records(self):
diff --git a/tests/test_model.py b/tests/test_model.py
index a03d328..62b06bf 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -35,8 +35,9 @@ def expect(components, dropped=None):
     """Record stream of one frame: the given components and a frame end for every tile."""
     words = []
     for tile in range(hmt.TILES):
-        words += sorted(word for word in components if hmt.record_tile(word) == tile)
-        words.append(frame_end(tile, 0, (dropped or {}).get(tile, 0)))
+        own = sorted(word for word in components if hmt.record_tile(word) == tile)
+        words += own
+        words.append(frame_end(tile, 0, len(own), (dropped or {}).get(tile, 0)))
     return words
 
 
@@ -47,8 +48,12 @@ def expect(components, dropped=None):
 def test_record_fields():
     assert component(0, 0, 40, 50, 0, 9, 54) == 0x0014032000024036
     assert component(7, 3, 2047, 2047, 2047, 2047, 20000) == 0x7FFFFFFFFFFFFFFF
-    assert frame_end(1, 0, 1) == 0x9800000000000001
-    assert frame_end(2, 65537, 70000) == 0xA80000010000FFFF
+    assert frame_end(1, 0, 0, 1) == 0x9800000000000001
+    assert frame_end(2, 65537, 0, 70000) == 0xA80000010000FFFF
+    assert frame_end(3, 5, 300, 0) == 0xB0000005012C0000
+    assert frame_end(0, 0, 65536, 2) == 0x88000000FFFF0002
+    assert hmt.decode_record(0xB8000005012C0007)["records"] == 300
+    assert hmt.decode_record(0xB8000005012C0007)["reserved"] == 0
 
 
 # ----------------------------------------------------------------------------
@@ -222,11 +227,25 @@ def test_neighbour_frames_and_padding_do_not_leak():
         model.accept(data, sol, sof)
     model.write(hmt.CTRL, 0)
     assert model.idle
-    assert model.tile_records(0) == [([component(0, 0, 100, 100, 4, 4, 1)], frame_end(0, 0, 0)),
-                                     ([component(0, 0, 200, 200, 0, 0, 1)], frame_end(0, 1, 0))]
+    assert model.tile_records(0) == [([component(0, 0, 100, 100, 4, 4, 1)], frame_end(0, 0, 1, 0)),
+                                     ([component(0, 0, 200, 200, 0, 0, 1)], frame_end(0, 1, 1, 0))]
     assert model.status_words() == [0, 0, 2] + [0] * 8
 
 
+def test_records_count_each_frame_of_each_tile():
+    first = gen_cases.blank(8)
+    first[1, 10] = first[1, 20] = first[5, 30:40] = True
+    first[7, 600] = True
+    third = gen_cases.blank(8)
+    third[0, 10:12] = True
+    model = run([first, gen_cases.blank(8), third])
+    ends = [[hmt.decode_record(end)["records"] for _, end in model.tile_records(tile)] for tile in range(hmt.TILES)]
+    assert ends[0] == [3, 0, 1]
+    assert ends[2] == [1, 0, 0]
+    assert ends[1] == ends[3] == [0, 0, 0]
+    assert model.records()[3] == frame_end(0, 0, 3, 0)
+
+
 def test_marker_errors():
     beats = gen_cases.frames_to_beats([gen_cases.blank(8), gen_cases.blank(8)])
     data, sol, sof = beats[16]
@@ -264,8 +283,8 @@ def test_drop_counts_saturate():
                 for column in range(0, 8, 2) for cls in range(hmt.CLASSES)]
         dots = [component(tile, cls, first + column, first + column, 0, 0, 1)
                 for column in range(0, 8, 2) for cls in range(hmt.CLASSES)]
-        assert model.tile_records(tile) == [(sorted(tall), frame_end(tile, 0, 65535)),
-                                            (sorted(dots), frame_end(tile, 1, 4))]
+        assert model.tile_records(tile) == [(sorted(tall), frame_end(tile, 0, 16, 65535)),
+                                            (sorted(dots), frame_end(tile, 1, 16, 4))]
     assert model.read(hmt.STATUS)[0] == hmt.STATUS_IDLE | hmt.STATUS_OVERFLOW
 
 
