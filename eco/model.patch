--- a/model/lane_math.py
+++ b/model/lane_math.py
@@ -123,14 +123,22 @@
     return Fraction(value, 1 << scale)
 
 
-def rotgen(op, a, b_re, b_im, table):
+def floored(op, s, floor):
+    return bool(op and floor and s < (1 << floor))
+
+
+def rotgen(op, a, b_re, b_im, table, floor=0):
     assert op in (0, 1)
     assert 0 <= a <= WORD_MAX
     assert WORD_MIN <= b_re <= WORD_MAX and WORD_MIN <= b_im <= WORD_MAX
+    assert 0 <= floor < 64
 
-    # sum of squares
+    # sum of squares, replaced by the floor on the scale of R[j][j] squared
     s = a * a + b_re * b_re + b_im * b_im
     assert s < (1 << 32)
+    substituted = floored(op, s, floor)
+    if substituted:
+        s = 1 << min(floor, 31)
     zero = s == 0
     if zero:
         return {"c": 1 << 15, "s_re": 0, "s_im": 0, "r": 0, "zero": 1,
@@ -200,7 +208,7 @@
     assert (1 << 15) <= rho_out < (1 << 16) and 3 <= rho_shift <= 19
     if op:
         assert Fraction(rho_out, 1 << rho_shift) == rho * (1 << 12)
-        if b_re == 0 and b_im == 0:
+        if b_re == 0 and b_im == 0 and not substituted:
             assert rho_out == _reference_reciprocal(a, rho_shift)
 
     return {"c": c, "s_re": s_re, "s_im": s_im, "r": r, "zero": 0,
@@ -278,41 +286,49 @@
     return (re, im), sat_re or sat_im
 
 
-def reciprocal(pivot, table):
-    result = rotgen(1, pivot, 0, 0, table)
+def reciprocal(pivot, table, floor=0):
+    result = rotgen(1, pivot, 0, 0, table, floor)
     return result["rho"], result["rho_shift"], result["sat"]
 
 
-def bs_solve_layer(t, pivot, table):
-    rho, rho_shift, sat = reciprocal(pivot, table)
+def bs_solve_layer(t, pivot, table, floor=0):
+    rho, rho_shift, sat = reciprocal(pivot, table, floor)
     x = bs_layer(t, rho, rho_shift)
     if sat:
         return x, True
+
+    # a floored layer keeps the correction against the real pivot, which is skipped at zero
+    if floored(1, pivot * pivot, floor):
+        if pivot == 0:
+            return x, False
+        re, sat_re = bs_correct_part(t[0], x[0], pivot)
+        im, sat_im = bs_correct_part(t[1], x[1], pivot)
+        return (re, im), sat_re or sat_im
     return bs_correct(t, x, pivot)
 
 
-def back_substitute(R, table):
+def back_substitute(R, table, floor=0):
     """Layers x0..x3 in Q3.12 and the 4-bit flag word, in the order of the ten steps."""
     z = [R[j][4] for j in range(4)]
     pivot = [R[j][j][0] for j in range(4)]
     flags = 0
 
-    x3, sat = bs_solve_layer(z[3], pivot[3], table)
+    x3, sat = bs_solve_layer(z[3], pivot[3], table, floor)
     flags |= sat << 3
 
     t2, sat_t2 = bs_step(z[2], R[2][3], x3)
-    x2, sat = bs_solve_layer(t2, pivot[2], table)
+    x2, sat = bs_solve_layer(t2, pivot[2], table, floor)
     flags |= (sat or sat_t2) << 2
 
     u1, sat_u1 = bs_step(z[1], R[1][3], x3)
     t1, sat_t1 = bs_step(u1, R[1][2], x2)
-    x1, sat = bs_solve_layer(t1, pivot[1], table)
+    x1, sat = bs_solve_layer(t1, pivot[1], table, floor)
     flags |= (sat or sat_u1 or sat_t1) << 1
 
     u0, sat_u0 = bs_step(z[0], R[0][3], x3)
     v0, sat_v0 = bs_step(u0, R[0][2], x2)
     t0, sat_t0 = bs_step(v0, R[0][1], x1)
-    x0, sat = bs_solve_layer(t0, pivot[0], table)
+    x0, sat = bs_solve_layer(t0, pivot[0], table, floor)
     flags |= sat or sat_u0 or sat_v0 or sat_t0
 
     return [x0, x1, x2, x3], flags
@@ -323,17 +339,17 @@
     return min(exp + 3, 127)
 
 
-def detect(record, table):
+def detect(record, table, floor=0):
     R = [[(0, 0)] * 5 for _ in range(4)]
     for i in range(16):
         row = [(entry(h[0]), entry(h[1])) for h in record["H"][i]]
         y = record["y"][i]
         row.append((entry(y[0]), entry(y[1])))
         qr_row(R, row, table)
-    x, flags = back_substitute(R, table)
+    x, flags = back_substitute(R, table, floor)
     return {"x": x, "flags": flags, "exp": result_exp(record["exp"])}
 
 
-def process_batch(records, count, table):
+def process_batch(records, count, table, floor=0):
     assert 1 <= count <= 16 and len(records) >= count
-    return [detect(records[slot], table) for slot in range(count)]
+    return [detect(records[slot], table, floor) for slot in range(count)]
--- a/model/qrd_model.py
+++ b/model/qrd_model.py
@@ -137,11 +137,12 @@
 
 
 class Batch:
-    def __init__(self, start, count, results, ids):
+    def __init__(self, start, count, results, ids, floor=0):
         self.start = start
         self.count = count
         self.results = results
         self.ids = ids
+        self.floor = floor
         self.taken = 0
 
 
@@ -153,6 +154,7 @@
 
     def reset(self):
         self.enable = 0
+        self.floor = 0
         self.seed_address = 0
         self.error = 0
         self.finished = 0
@@ -197,7 +199,8 @@
         if address == 0:
             if write:
                 self.enable = data & 1
-            return 0, self.enable
+                self.floor = (data >> 8) & 63
+            return 0, self.enable | (self.floor << 8)
         if address == 1:
             if write:
                 return 1, 0
@@ -271,6 +274,7 @@
         self.edge = -1
         self.ring_cycle = -1
         self.trace = []
+        self.batch_starts = []
         self.last_c = None
         self.last_g = None
 
@@ -415,6 +419,7 @@
         dm_ready = cycle >= 0 and self.dm_ready.at(cycle)
         enable_pre = [lane.enable for lane in self.lanes]
         self.enable_pre = enable_pre
+        floor_pre = [lane.floor for lane in self.lanes]
         lane_ready_pre = [lane.lane_ready for lane in self.lanes]
         res_valid_pre = [lane.res_valid(n - 1) for lane in self.lanes]
         start_pre = self.start_q
@@ -465,7 +470,7 @@
                     r.reset()
             region.state = "active"
             self.started += 1
-            self.start_lane(n, l, region)
+            self.start_lane(n, l, region, floor_pre[l])
 
         for lane in self.lanes:
             if lane.batches and lane.batches[-1].start + L == n:
@@ -510,7 +515,7 @@
 
         self.update_outputs(n)
 
-    def start_lane(self, n, l, region):
+    def start_lane(self, n, l, region, floor=0):
         lane = self.lanes[l]
         assert not lane.running(n - 1) and lane.held(n - 1) <= 1, "lane %d started while busy" % l
         for other in self.lanes:
@@ -522,9 +527,10 @@
         count = len(region.records)
         records = [r for r, _ in region.records]
         records += [empty_record()] * (BATCH - count)
-        results = lane_math.process_batch(records, count, list(lane.table))
+        results = lane_math.process_batch(records, count, list(lane.table), floor)
         assert len(results) == count
-        lane.batches.append(Batch(n, count, results, [i for _, i in region.records]))
+        lane.batches.append(Batch(n, count, results, [i for _, i in region.records], floor))
+        self.batch_starts.append((n, l, count, floor))
 
     def update_outputs(self, n):
         est_ready = int(self.est_ready_q and not self.part_reg)
--- a/model/cases.py
+++ b/model/cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import glob
 import math
 import os
 import random
@@ -9,7 +10,7 @@
 
 import lane_math
 from qrd_model import (BEATS, CLK_FIRST_EDGE, CLK_PERIOD, L, LANES, Q, RING_FIRST_EDGE, RING_PERIOD,
-                       Model, clk_time, pack_element, ring_time)
+                       Model, clk_time, pack_element, parse_stimulus, ring_time)
 from ring_model import OP_ERROR, OP_OK, OP_READ, OP_WRITE, STOP_ALL_LANES, header
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -51,6 +52,12 @@
     return write(STOP_ALL_LANES, CTRL, 1)
 
 
+# CTRL with the floor field in bits 13:8
+def floor_write(stop, floor, enable=1):
+    assert 0 <= floor < 64
+    return write(stop, CTRL, (floor << 8) | enable)
+
+
 def off_edge(t):
     while (t - CLK_FIRST_EDGE) % CLK_PERIOD == 0 or (t - RING_FIRST_EDGE) % RING_PERIOD == 0:
         t += 1
@@ -743,29 +750,58 @@
         ("numeric", numeric), ("lanes", lanes), ("banks", banks), ("ring", ring), ("tb_smoke", smoke)]
 
 
-def write_case(case, model):
-    with open(os.path.join(CASES, case.name + ".stim"), "w") as f:
+def write_case(case, model, folder=CASES):
+    with open(os.path.join(folder, case.name + ".stim"), "w") as f:
         f.write(case.text())
     lines = [FIRST_LINE] + model.trace
     if case.figures:
         lines += ["F %s %s" % figure for figure in model.figures(case.records)]
-    with open(os.path.join(CASES, case.name + ".exp"), "w") as f:
+    with open(os.path.join(folder, case.name + ".exp"), "w") as f:
         f.write("\n".join(lines) + "\n")
 
 
+# expected traces of this model for stimulus files written before, with figures where the
+# trace beside the stimulus has them
+def expect(source, folder, runs):
+    for path in sorted(glob.glob(os.path.join(source, "*.stim"))):
+        name = os.path.basename(path)[:-len(".stim")]
+        if runs and name not in runs:
+            continue
+        with open(path) as f:
+            text = f.read()
+        model = Model(parse_stimulus(text)).run()
+        model.check_end()
+        lines = [FIRST_LINE] + model.trace
+        old = os.path.join(source, name + ".exp")
+        if os.path.exists(old) and any(line.startswith("F ") for line in open(old)):
+            lines += ["F %s %s" % figure for figure in model.figures(model.next_record_id)]
+        with open(os.path.join(folder, name + ".stim"), "w") as f:
+            f.write(text)
+        with open(os.path.join(folder, name + ".exp"), "w") as f:
+            f.write("\n".join(lines) + "\n")
+        floors = sorted(set(floor for _, _, _, floor in model.batch_starts))
+        print("%-13s %7d cycles %5d records %5d trace lines, floors %s" %
+              (name, model.end, model.next_record_id, len(model.trace), floors))
+
+
 def main():
     parser = argparse.ArgumentParser(description="writes tests/cases from the model")
     parser.add_argument("runs", nargs="*", help="runs to write, all by default")
+    parser.add_argument("--out", default=CASES, help="folder for the cases")
+    parser.add_argument("--stimulus", help="folder of stimulus files to run again instead of building cases")
     args = parser.parse_args()
+    os.makedirs(args.out, exist_ok=True)
+    if args.stimulus:
+        expect(args.stimulus, args.out, args.runs)
+        return
     boot = boot_end()
-    os.makedirs(CASES, exist_ok=True)
     for seed, (name, build) in enumerate(RUNS):
         if args.runs and name not in args.runs:
             continue
         rng = random.Random(seed + 1)
         case, guess = build(rng, boot)
         model = settle(case, guess)
-        write_case(case, model)
+        write_case(case, model, args.out)
         print("%-13s %7d cycles %5d records %5d trace lines %5d writes in read bursts" %
               (name, case.end, model.next_record_id, len(model.trace), model.bank_writes_in_burst))
 
