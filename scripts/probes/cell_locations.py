# ============================================================================
# cell_locations.py : master and location of named cells
# ============================================================================
#
#   PROBE_ODB=... PROBE_INSTS="name1 name2" openroad -python -no_splash scripts/probes/cell_locations.py
#
# Prints each named cell's master and lower-left corner, or 'missing'.
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PROBE_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for name in os.environ["PROBE_INSTS"].split():
    inst = block.findInst(name)
    if inst is None:
        print("%-32s missing" % name)
        continue
    x, y = inst.getLocation()
    print("%-32s %-22s %7.1f %7.1f" % (name, inst.getMaster().getName(), x / dbu, y / dbu))
