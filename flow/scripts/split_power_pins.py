#!/usr/bin/env python3
# ============================================================================
# split_power_pins.py : partition abstract with its power straps in pieces
# ============================================================================
#
# usage: split_power_pins.py LEF LAYER PIECE_UM
#
# Rewrites LEF in place. Each rectangle of a POWER or GROUND pin on LAYER is
# cut along its length into abutting pieces of PIECE_UM (the last one takes
# the rest), so that the union of the shapes stays the same.
#
# The top's drop analysis draws a hardened block's current at the centre of
# each rectangle of its supply pins. With one rectangle per M6 strap, each
# partition's 60 mW was drawn at 29 points along its vertical centre line,
# while the partition's own grid takes it from the strap at every M5
# crossing along the whole length. Pieces of two M5 pitches put the load
# where it enters.

import re
import sys


def split(lef_text, layer, piece):
    out = []
    pin_use = None
    in_pin = False
    current_layer = None
    pieces = 0
    for line in lef_text.splitlines(keepends=True):
        stripped = line.strip()
        match = re.match(r"PIN\s+(\S+)", stripped)
        if match and not in_pin:
            in_pin = True
            pin_name = match.group(1)
            pin_use = None
            current_layer = None
            out.append(line)
            continue
        if in_pin and re.match(r"END\s+" + re.escape(pin_name) + r"\s*$", stripped):
            in_pin = False
            out.append(line)
            continue
        if in_pin:
            match = re.match(r"USE\s+(\S+)\s*;", stripped)
            if match:
                pin_use = match.group(1)
            match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
            if match:
                current_layer = match.group(1)
            match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped)
            if match and pin_use in ("POWER", "GROUND") and current_layer == layer:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                indent = line[: len(line) - len(line.lstrip())]
                horizontal = (x1 - x0) >= (y1 - y0)
                start, end = (x0, x1) if horizontal else (y0, y1)
                position = start
                while position < end - 1e-6:
                    stop = min(position + piece, end)
                    if end - stop < piece / 2:
                        stop = end
                    if horizontal:
                        box = (position, y0, stop, y1)
                    else:
                        box = (x0, position, x1, stop)
                    out.append(indent + "RECT  " + " ".join(f"{v:.3f}" for v in box) + " ;\n")
                    pieces += 1
                    position = stop
                continue
        out.append(line)
    return "".join(out), pieces


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: split_power_pins.py LEF LAYER PIECE_UM")
    path, layer, piece = sys.argv[1], sys.argv[2], float(sys.argv[3])
    if piece <= 0:
        sys.exit("split_power_pins: PIECE_UM must be positive")
    with open(path) as source:
        text = source.read()
    result, pieces = split(text, layer, piece)
    if pieces == 0:
        sys.exit(f"split_power_pins: no power or ground rectangle on {layer} in {path}")
    with open(path, "w") as target:
        target.write(result)
    print(f"split_power_pins: {pieces} pieces on {layer} in {path}")


if __name__ == "__main__":
    main()
