diff -ruN a/model/rancagua_adc_model.py b/model/rancagua_adc_model.py
--- a/model/rancagua_adc_model.py
+++ b/model/rancagua_adc_model.py
@@ -339,16 +339,21 @@
 # Whole block for one uninterrupted run
 
 def run_block(samples, tables, hb1, hb2, adapt=True, step=12, statistics_enable=True):
-    """samples: (edge, codes[4], dither_a, dither_b) of consecutive valid samples.
+    """samples: (edge, codes[4], dither_a, dither_b) of consecutive valid samples, or None for a cycle
+    without a valid sample.
 
-    Returns the agc values, the final tables and statistics, and the stream words.
+    Returns the agc values (avg_i, avg_q, agc_valid), the final tables and statistics, and the stream words.
     """
     lanes = Lanes(tables)
     decimator = Decimator(hb1, hb2)
     agc = []
-    for edge, codes, dither_a, dither_b in samples:
+    for sample in samples:
+        if sample is None:
+            agc.append((0, 0, 0))
+            continue
+        edge, codes, dither_a, dither_b = sample
         avg_i, avg_q, _ = lanes.sample(edge, codes, dither_a, dither_b, adapt, step, statistics_enable)
-        agc.append((avg_i, avg_q))
+        agc.append((avg_i, avg_q, 1))
         decimator.push(avg_i, avg_q)
     return agc, lanes.tables, lanes.statistics, decimator.fifo_words, decimator.stream
 
@@ -388,7 +393,7 @@
     for edge, codes, dither_a, dither_b in samples:
         lines.append(f"{edge:08x} " + " ".join(f"{c:02x}" for c in codes)
                      + f" {dither_a & 15:x} {dither_b & 15:x}")
-    for avg_i, avg_q in agc:
+    for avg_i, avg_q, _ in agc:
         lines.append(f"{avg_i & 0xFFFF:04x} {avg_q & 0xFFFF:04x}")
     for lane in range(4):
         lines += [f"{entry:016x}" for entry in final_tables[lane]]
@@ -452,6 +457,11 @@
     expect("lms distance 5", entry_offset(lanes.tables[1][5]) >> 16, -100)
     expect("slope kept", entry_slope(lanes.tables[0][5]), 16)
 
+    # agc_valid: a valid average of 0 keeps its flag, a cycle without a sample reads 0
+    zero_tables = [[make_entry(0, 0)] * ENTRIES for _ in range(4)]
+    agc, _, _, _, _ = run_block([(0, [3, 3, 3, 3], 1, -1), None], zero_tables, [2 ** 17], [2 ** 17])
+    expect("agc valid", agc, [(0, 0, 1), (0, 0, 0)])
+
     # CIC: a unit step gives 1, 4, 7, 8, 8 at y[0..4], so z = 4, 8, 8
     cic = Cic()
     outputs = [cic.push(1) for _ in range(6)]
