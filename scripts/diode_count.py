#!/usr/bin/env python3
# =============================================================================
# diode_count.py
# Antenna diodes of a database by origin
# =============================================================================

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--master", default="sg13g2_antennanp")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
if db.getChip() is None:
    sys.exit(f"{args.database}: no block")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# The old flow named its boundary diodes, the strict antenna stage names its
# own strict_antenna_*, and repair_antennas names its own ANTENNA_*
counts = {}
area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() != args.master:
        continue
    name = inst.getName()
    origin = ("boundary" if name.startswith("boundary_diode")
              else "strict" if name.startswith("strict_antenna_") else "repair")
    counts[origin] = counts.get(origin, 0) + 1
    area += master.getWidth() * master.getHeight() / dbu / dbu

total = sum(counts.values())
print(f"{args.database}: {total} {args.master} ({', '.join(f'{v} {k}' for k, v in sorted(counts.items())) or 'none'}), "
      f"{area:.1f} um2")
