#!/usr/bin/env python3
# ============================================================================
# ecc_package_check.py : holds exm_pkg ECC functions to the model
# ============================================================================

import sys

from exm_model import RESULT_CODE, WAY_CODE


def expected(kind, fields):
    if kind == "WAY":
        return WAY_CODE.encode(int(fields[0], 16)) >> 120, int(fields[1], 16)
    if kind == "RESULT":
        return RESULT_CODE.encode(int(fields[0], 16)) >> 32, int(fields[1], 16)
    position, bit = int(fields[0]), int(fields[1])
    if kind == "WAYPOS":
        return WAY_CODE.bit_of_position(position), bit
    if kind == "RESPOS":
        beyond = position > RESULT_CODE.last_position
        return 63 if beyond else RESULT_CODE.bit_of_position(position), bit
    raise ValueError("unknown record " + kind)


def main(path):
    counts = {"WAY": 0, "RESULT": 0, "WAYPOS": 0, "RESPOS": 0}
    failures = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                model, package = expected(fields[0], fields[1:3])
                counts[fields[0]] += 1
            except (ValueError, IndexError) as error:
                print("FAIL line %d: unparsed (%s): %s" % (number, error, line.rstrip()))
                failures += 1
                continue
            if model != package:
                print("FAIL line %d: package gives %x, model %x: %s" % (number, package, model, line.rstrip()))
                failures += 1
    for kind, count in counts.items():
        if count == 0:
            print("FAIL no %s records" % kind)
            failures += 1
    print("%s read, %d failures" % (", ".join("%d %s" % (count, kind) for kind, count in counts.items()), failures))
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if main(sys.argv[1]) else 1)
