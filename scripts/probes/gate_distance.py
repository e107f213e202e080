# ============================================================================
# gate_distance.py : each clock gate's distance from its registers' centre
# ============================================================================
#
#   PROBE_ODB=build/flow/exm/4_cts.odb openroad -python -no_splash scripts/probes/gate_distance.py
#
# For every ICG cell, the Manhattan distance from its location to the
# centre of the cells on its GCLK net. Prints the twelve farthest and the
# counts over 10 and 20 um. The partition and result macro gates drive a
# block's clock pin and read far by construction. A database without an
# ICG stops the probe.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PROBE_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    gclk = inst.findITerm("GCLK")
    net = gclk.getNet() if gclk else None
    if net is None:
        continue
    xs = []
    ys = []
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            x, y = iterm.getInst().getLocation()
            xs.append(x / dbu)
            ys.append(y / dbu)
    if not xs:
        continue
    cx = sum(xs) / len(xs)
    cy = sum(ys) / len(ys)
    gx, gy = [v / dbu for v in inst.getLocation()]
    rows.append((abs(gx - cx) + abs(gy - cy), inst.getName(), inst.getMaster().getName(), len(xs), gx, gy, cx, cy))
if not rows:
    sys.exit("gate_distance: no clock gate in %s" % os.environ["PROBE_ODB"])
rows.sort(reverse=True)
print("gate_distance: %s" % os.environ["PROBE_ODB"])
for row in rows[:12]:
    print("%6.1f um %-28s %-20s %3d sinks, gate %.1f,%.1f, centre %.1f,%.1f" % row)
print("gates over 10 um from their sinks' centre: %d, over 20 um: %d, of %d"
      % (sum(1 for r in rows if r[0] > 10), sum(1 for r in rows if r[0] > 20), len(rows)))
