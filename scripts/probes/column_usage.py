# ============================================================================
# column_usage.py : cells and routing tracks in the spine's regions
# ============================================================================
#
#   PROBE_ODB=build/flow/exm/5_route.odb openroad -python -no_splash scripts/probes/column_usage.py
#
# The regions are those of the top's floorplan since run 106 (result
# macros at x = 139.70 to 160.03, 165.81 to 186.14 and 191.91 to 212.24 um,
# y = 81.82 to 248.42 um): the four columns beside the macros, and the
# spine north and south of them. For each region, the cell count and area
# of the standard cells placed there (by lower-left corner). For a few
# boxes, the wire of each routing layer M2 to M7 as a share of the
# layer's tracks over the box (pitches 36, 36, 48, 48, 64 and 64 nm; the
# power grid and blockages are not taken off). A database without cells
# or, for the track shares, without wires says so.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PROBE_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Cells by region.
regions = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAP", "FILL", "DECAP")):
        continue
    x, y = inst.getLocation()
    x /= dbu
    y /= dbu
    if x < 130 or x > 222:
        continue
    if y < 81.82:
        region = "south"
    elif y > 248.42:
        region = "north"
    elif x < 139.70:
        region = "west column"
    elif x < 165.81:
        region = "west half column"
    elif x < 191.91:
        region = "east half column"
    else:
        region = "east column"
    count = regions.setdefault(region, [0, 0.0])
    count[0] += 1
    count[1] += master.getWidth() * master.getHeight() / dbu / dbu
if not regions:
    sys.exit("column_usage: no cell in the spine of %s" % os.environ["PROBE_ODB"])
print("column_usage: %s" % os.environ["PROBE_ODB"])
print("%-18s %7s %9s" % ("region", "cells", "area_um2"))
for region in sorted(regions):
    print("%-18s %7d %9.1f" % (region, regions[region][0], regions[region][1]))

# Track shares by box.
boxes = {
    "east column, port groups": (212.3, 107, 218.2, 223),
    "east column, north of them": (212.3, 223, 218.2, 248),
    "east half column": (186.2, 107, 191.9, 223),
    "west column, port groups": (133.0, 107, 139.7, 223),
    "over the east macro": (192.5, 90, 211.5, 240),
    "over the middle macro": (166.5, 90, 185.5, 240),
}
pitch = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
vertical = {"M3", "M5", "M7"}
use = {name: {} for name in boxes}
decoder_ops = odb.dbWireDecoder
wires = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    wires += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    layer = None
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
            last = None
            layer = decoder.getLayer().getName()
            continue
        if op == decoder_ops.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()
            continue
        if op == decoder_ops.VIA:
            layer = decoder.getVia().getTopLayer().getName()
            continue
        if op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0] / dbu, point[1] / dbu
            if last is not None and layer in pitch:
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                for name, (a, c, d, e) in boxes.items():
                    if x1 < a or x0 > d or y1 < c or y0 > e:
                        continue
                    inside = max(min(x1, d) - max(x0, a), min(y1, e) - max(y0, c), 0)
                    use[name][layer] = use[name].get(layer, 0) + inside
            last = (x, y)
if not wires:
    print("column_usage: no routed net, track shares not computed")
    sys.exit(0)
print()
print("%-28s %s" % ("box", " ".join("%6s" % layer for layer in pitch)))
for name, (a, c, d, e) in boxes.items():
    shares = []
    for layer in pitch:
        tracks = (d - a) / pitch[layer] * (e - c) if layer in vertical else (e - c) / pitch[layer] * (d - a)
        shares.append("%5.0f%%" % (100 * use[name].get(layer, 0) / tracks))
    print("%-28s %s" % (name, " ".join(shares)))
