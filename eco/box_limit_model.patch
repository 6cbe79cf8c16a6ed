--- a/model/cases.py
+++ b/model/cases.py
@@ -3,7 +3,7 @@ from pathlib import Path
 
 import numpy as np
 
-from model.flood import flood
+from model.flood import BOX_LIMIT, flood, threshold_word
 from model.frame import frame_tiles, pad_frame
 from model.hexfile import interior_beats, tile_beats, write_words
 from model.images import add_defect, inspection_frame
@@ -25,6 +25,11 @@ THRESHOLD_COLUMNS = (0, 1, 4, 5)
 THRESHOLD_VALUES = (30, 50)
 
 
+# box-limit tiles, each at every limit from 1 to 8 with one area threshold
+BOX_LIMIT_AREA = 40
+BOX_LIMIT_FRAME_TILES = ((6, 2), (1, 0))
+
+
 def plateau():
     return np.full((64, 64), PLATEAU, dtype=np.uint8)
 
@@ -259,6 +264,15 @@ def layout_errors():
             for second in range(first + 1, len(outputs)):
                 if (outputs[first][8:56, 8:56] == outputs[second][8:56, 8:56]).all():
                     errors.append(f"threshold tile in column {column}: two thresholds give one output")
+
+    # the output tells every box limit and threshold 0 apart
+    for title, tile in box_limit_inputs():
+        outputs = [tile] + [flood(tile, threshold_word(BOX_LIMIT_AREA, limit)).output
+                            for limit in range(1, BOX_LIMIT + 1)]
+        for first in range(len(outputs)):
+            for second in range(first + 1, len(outputs)):
+                if (outputs[first][8:56, 8:56] == outputs[second][8:56, 8:56]).all():
+                    errors.append(f"box-limit tile {title}: two limits give one output")
     return errors
 
 
@@ -303,6 +317,52 @@ def threshold_tiles():
             yield f"frame row {THRESHOLD_ROW} column {column}", tile, threshold
 
 
+def box_shapes():
+    # bars of 1 to 9 pixels across and down, L shapes in boxes of 2 x 2 to 9 x 9 (area 2 k - 1) and squares
+    # of 5 to 7, so every limit has a shape just inside it and one just outside, in each direction
+    for length in range(1, BOX_LIMIT + 2):
+        yield np.ones((1, length), dtype=bool)
+        yield np.ones((length, 1), dtype=bool)
+    for side in range(2, BOX_LIMIT + 2):
+        shape = np.zeros((side, side), dtype=bool)
+        shape[0, :] = True
+        shape[:, 0] = True
+        yield shape
+    for side in range(5, 8):
+        yield np.ones((side, side), dtype=bool)
+
+
+def box_ladder():
+    # the shapes packed in rows over the interior, one pixel apart, each at a level of its own
+    tile = plateau()
+    right = top = bottom = 9
+    for number, shape in enumerate(box_shapes()):
+        height, width = shape.shape
+        if right + width > 55:
+            right = 9
+            top = bottom + 1
+        tile[top:top + height, right:right + width][shape] = 40 + 4 * number
+        right += width + 1
+        bottom = max(bottom, top + height)
+    if bottom > 55:
+        raise SystemExit(f"box_ladder: shapes reach row {bottom}")
+    return tile
+
+
+def box_limit_inputs():
+    yield "box_ladder", box_ladder()
+    for row, column in BOX_LIMIT_FRAME_TILES:
+        for _, tile in frame_row(row, (column,)):
+            yield f"frame row {row} column {column}", tile
+
+
+def box_limit_tiles():
+    # the tiles of one input follow each other, one for each limit, 8 first
+    for title, tile in box_limit_inputs():
+        for limit in range(BOX_LIMIT, 0, -1):
+            yield title, tile, threshold_word(BOX_LIMIT_AREA, limit)
+
+
 def write_case(directory, name, tiles):
     inputs = []
     outputs = []
@@ -334,6 +394,7 @@ def main():
     write_case(directory, "directed", ((build.__name__, *build()) for build in DIRECTED))
     write_case(directory, "noisy", noisy_tiles())
     write_case(directory, "threshold", threshold_tiles())
+    write_case(directory, "box_limit", box_limit_tiles())
 
 
 if __name__ == "__main__":
--- a/model/check.py
+++ b/model/check.py
@@ -6,7 +6,7 @@ import numpy as np
 
 from model import cases
 from model.direct import direct_filter, direct_tree
-from model.flood import flood
+from model.flood import flood, threshold_word
 from model.frame import filter_frame, pad_frame
 from model.hexfile import INTERIOR, read_interiors, read_tiles, read_words
 from model.images import inspection_frame
@@ -50,7 +50,8 @@ def random_tiles(count, seed):
         if rng.random() < 0.3:
             y, x = np.mgrid[0:height, 0:width]
             tile = np.clip(tile + 3 * x + rng.integers(-1, 2) * y, 0, 255)
-        yield f"random {height} x {width}", tile.astype(np.uint8), int(rng.integers(0, 25))
+        threshold = threshold_word(int(rng.integers(0, 25)), int(rng.integers(1, 9)))
+        yield f"random {height} x {width}", tile.astype(np.uint8), threshold
 
 
 def large_tiles():
@@ -59,9 +60,10 @@ def large_tiles():
         yield build.__name__, tile, threshold
     yield from cases.noisy_tiles()
     yield from cases.workload_tiles()
+    yield from cases.box_limit_tiles()
     for seed in range(20, 26):
         tile = cases.inspection_tile(seed)
-        for threshold in (0, 5, 24, 8191):
+        for threshold in (0, 5, 24, 8191, threshold_word(24, 3), threshold_word(8191, 1)):
             yield f"inspection seed {seed}", tile, threshold
 
 
@@ -98,6 +100,8 @@ def check_frames():
     failures = 0
     frames = [(f"seed 2, threshold {threshold}", inspection_frame(208, 160, 2), threshold)
               for threshold in (0, 5, 24, 60, 8191)]
+    frames += [(f"seed 2, threshold 60, box limit {limit}", inspection_frame(208, 160, 2), threshold_word(60, limit))
+               for limit in (1, 4, 7)]
     frames += [("seed 3, threshold 24", inspection_frame(150, 100, 3), 24),
                (f"seed {cases.WORKLOAD_SEED}, threshold {cases.WORKLOAD_THRESHOLD}",
                 inspection_frame(640, 480, cases.WORKLOAD_SEED), cases.WORKLOAD_THRESHOLD),
--- a/model/direct.py
+++ b/model/direct.py
@@ -1,6 +1,6 @@
 import numpy as np
 
-BOX_LIMIT = 8
+from model.flood import threshold_fields
 
 
 def components(mask):
@@ -36,6 +36,7 @@ def components(mask):
 
 def level_sets(image, threshold, edge=True):
     height, width = image.shape
+    area_limit, box_limit = threshold_fields(threshold)
     y, x = np.mgrid[0:height, 0:width]
     for level in np.unique(image):
         mask = image >= level
@@ -55,8 +56,8 @@ def level_sets(image, threshold, edge=True):
 
         touches = (xmin == 0) | (xmax == width - 1) | (ymin == 0) | (ymax == height - 1)
         touches &= edge
-        small_box = (xmax - xmin + 1 <= BOX_LIMIT) & (ymax - ymin + 1 <= BOX_LIMIT)
-        kept = ~((area < threshold) & small_box & ~touches)
+        small_box = (xmax - xmin + 1 <= box_limit) & (ymax - ymin + 1 <= box_limit)
+        kept = ~((area < area_limit) & small_box & ~touches)
         yield int(level), mask, component, kept
 
 
--- a/model/flood.py
+++ b/model/flood.py
@@ -8,6 +8,8 @@ QUEUED = 1
 LABELLED = 2
 
 BOX_LIMIT = 8
+AREA_MASK = 0x1FFF
+LIMIT_SHIFT = 13
 LEVELS = 256
 
 
@@ -51,12 +53,22 @@ class PendingNode:
         self.ymax = max(self.ymax, child.ymax)
 
 
+def threshold_fields(threshold):
+    # THRESHOLD holds the area threshold in bits 12:0 and the box limit modulo 8 in bits 15:13
+    return threshold & AREA_MASK, (threshold >> LIMIT_SHIFT & 7) or BOX_LIMIT
+
+
+def threshold_word(area, box_limit):
+    return area | (box_limit % BOX_LIMIT) << LIMIT_SHIFT
+
+
 def removed(node, threshold, width, height):
+    area_limit, box_limit = threshold_fields(threshold)
     touches_edge = (node.xmin == 0 or node.xmax == width - 1
                     or node.ymin == 0 or node.ymax == height - 1)
-    small_box = (node.xmax - node.xmin + 1 <= BOX_LIMIT
-                 and node.ymax - node.ymin + 1 <= BOX_LIMIT)
-    return node.area < threshold and small_box and not touches_edge
+    small_box = (node.xmax - node.xmin + 1 <= box_limit
+                 and node.ymax - node.ymin + 1 <= box_limit)
+    return node.area < area_limit and small_box and not touches_edge
 
 
 def flood(tile, threshold, trace=None):
