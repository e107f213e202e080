# ============================================================================
# route_detours.py : routed wire length of each net against its pins' span
# ============================================================================
#
#   PROBE_ODB=build/flow/exm/5_route.odb openroad -python -no_splash scripts/probes/route_detours.py
#
# For every routed signal net, the wire length of its routing (dbWire) and
# the half perimeter of its pins' centres. Prints the count of nets whose
# wire is longer than twice the half perimeter plus 15 um (and over 30 um),
# and the ten longest against their span. A database without a routed
# net stops the probe.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PROBE_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = []
wire_total = 0.0
span_total = 0.0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if len(points) < 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    length = wire.getLength() / dbu
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    wire_total += length
    span_total += span
    rows.append((length, span, net.getName(), len(points), min(xs) / dbu, min(ys) / dbu))

if not rows:
    sys.exit("route_detours: no routed signal net in %s" % os.environ["PROBE_ODB"])

detoured = [r for r in rows if r[0] > 30 and r[0] > 2 * r[1] + 15]
print("route_detours: %s" % os.environ["PROBE_ODB"])
print("nets %d, wire %.0f um, pins' half perimeters %.0f um" % (len(rows), wire_total, span_total))
print("nets over 30 um and over twice their span plus 15 um: %d" % len(detoured))
print("%-28s %9s %9s %5s %16s" % ("net", "wire_um", "span_um", "pins", "lower_left_um"))
for length, span, name, pins, x, y in sorted(rows, key=lambda r: r[0] / (r[1] + 1), reverse=True)[:10]:
    print("%-28s %9.1f %9.1f %5d %7.1f,%7.1f" % (name, length, span, pins, x, y))
