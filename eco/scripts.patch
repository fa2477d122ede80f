diff --git a/scripts/scan_chains.py b/scripts/scan_chains.py
index b15ecf8..1538cf9 100755
--- a/scripts/scan_chains.py
+++ b/scripts/scan_chains.py
@@ -6,6 +6,8 @@ import re
 import sys
 
 SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
+FLOP = re.compile(r"^sg13g2_s?df\w*_\d+$")
+SPARE = re.compile(r"^spare_")
 LOCKUP = re.compile(r"^sg13g2_dllrq_\d+$")
 PASS_THROUGH = re.compile(r"^sg13g2_(buf_|dlygate|and2_)")
 INVERTER = re.compile(r"^sg13g2_inv_")
@@ -194,12 +196,18 @@ def main():
             print(f"MISS chain_clocks chain {index}: {error}")
             failures.append(f"chain_clocks_{index}")
 
-    # Every scan flop sits on exactly one chain
-    missing = scan_flops - set(seen)
+    # Every flop of any type sits on exactly one chain, spare flops aside
+    # A flop that was never swapped for its scan twin is on no chain either, so
+    # flops are counted by cell type, not by scan type alone.
+    flops = {name: cell for name, (cell, _pins) in instances.items() if FLOP.match(cell)}
+    spares = {name for name in flops if SPARE.match(name)}
+    missing = set(flops) - spares - set(seen)
     if missing:
         failures.append("scan_chain_cover")
-        print(f"scan: FAIL {len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
-    print(f"scan: {len(seen)} of {len(scan_flops)} scan flops on {args.chains} chains")
+        kinds = sorted({flops[name] for name in missing})
+        print(f"scan: FAIL {len(missing)} flops on no chain ({', '.join(kinds)}), first {sorted(missing)[0]}")
+    print(f"scan: {len(seen)} of {len(scan_flops)} scan flops and {len(flops) - len(spares)} flops of every type "
+          f"on {args.chains} chains, {len(spares)} spare flops left off")
 
     if args.lengths:
         with open(args.lengths, "w") as out:
diff --git a/scripts/utilization.py b/scripts/utilization.py
index a36bd1b..2d102a0 100755
--- a/scripts/utilization.py
+++ b/scripts/utilization.py
@@ -6,6 +6,7 @@ import re
 import sys
 
 PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|tap)")
+SPARE = re.compile(r"^spare_")
 
 
 def read_sizes(lef_paths):
@@ -67,9 +68,10 @@ def main():
     cell_area = 0.0
     macro_area = 0.0
     left_out = 0.0
-    cells = macros = 0
+    spare_area = 0.0
+    cells = macros = spares = 0
     unknown = set()
-    for _name, master in components:
+    for name, master in components:
         if master not in sizes:
             unknown.add(master)
             continue
@@ -80,6 +82,9 @@ def main():
             macros += 1
         elif PHYSICAL_ONLY.match(master):
             left_out += area
+        elif SPARE.match(name):
+            spare_area += area
+            spares += 1
         else:
             cell_area += area
             cells += 1
@@ -93,6 +98,14 @@ def main():
           f"fill, tap and decap left out {left_out:.0f} um2")
     print(f"FIGURE utilization_pct {utilization:.2f}")
     print(f"FIGURE placed_cells {cells}")
+
+    # Count the spare cells apart, since they serve later metal-only changes
+    with_spares = 100.0 * (cell_area + spare_area + macro_area) / core_area
+    print(f"utilization: {spares} spare cells {spare_area:.0f} um2 "
+          f"({100.0 * spare_area / cell_area if cell_area else 0.0:.2f}% of the standard-cell area) counted apart, "
+          f"{with_spares:.2f}% with them")
+    print(f"FIGURE spare_cells {spares}")
+    print(f"FIGURE spare_area_um2 {spare_area:.0f}")
     missed = []
     if abs(utilization - args.limit) > args.tolerance:
         missed.append(f"utilization {utilization:.2f}")
