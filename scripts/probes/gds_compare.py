# ============================================================================
# gds_compare.py : two GDS files record by record, dates masked
# ============================================================================
#
#   python3 scripts/probes/gds_compare.py A.gds B.gds
#
# The library and structure headers (BGNLIB, BGNSTR) carry the time of
# writing, so their bodies are masked. Exits 1 when any other record
# differs.
import sys

DATED = (b"\x01\x02", b"\x05\x02")


def records(path):
    data = open(path, "rb").read()
    index = 0
    found = []
    while index < len(data):
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4:
            break
        kind = data[index + 2:index + 4]
        body = data[index + 4:index + length]
        found.append((kind, b"" if kind in DATED else body))
        index += length
    return found


first = records(sys.argv[1])
second = records(sys.argv[2])
if first == second:
    print("gds_compare: %d records, equal apart from the BGNLIB and BGNSTR dates" % len(first))
    sys.exit(0)
print("gds_compare: the files differ (%d and %d records)" % (len(first), len(second)))
sys.exit(1)
