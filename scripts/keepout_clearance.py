#!/usr/bin/env python3
# =============================================================================
# keepout_clearance.py
# Nearest top shapes to the keep-out, by layer
# =============================================================================

import argparse
import sys

import klayout.db as kdb

# GDS layers of the kit's drawing and pin purposes
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2",
         30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1",
         126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
PURPOSES = {0: "drawing", 2: "pin"}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--keepout-size", type=float, required=True)
parser.add_argument("--search", type=float, default=20.0, help="band around the keep-out searched (um)")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
side = round(args.keepout_size / dbu)
keepout = kdb.Box(die.right - side, die.bottom, die.right, die.bottom + side)
band = keepout.enlarged(round(args.search / dbu), round(args.search / dbu))

inside = 0
print(f"keep-out {keepout.left * dbu:.2f} {keepout.bottom * dbu:.2f} {keepout.right * dbu:.2f} "
      f"{keepout.top * dbu:.2f} um, searched {args.search:g} um around it")
for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
    info = layout.get_info(index)
    if info.layer not in NAMES or info.datatype not in PURPOSES:
        continue
    nearest = None
    shapes = kdb.RecursiveShapeIterator(layout, top, index, band, True)
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        if box.overlaps(keepout):
            inside += 1
            print(f"INSIDE {NAMES[info.layer]} {PURPOSES[info.datatype]} {box}")
        dx = max(keepout.left - box.right, box.left - keepout.right, 0)
        dy = max(keepout.bottom - box.top, box.bottom - keepout.top, 0)
        distance = (dx * dx + dy * dy) ** 0.5 * dbu
        if nearest is None or distance < nearest[0]:
            nearest = (distance, box)
        shapes.next()
    if nearest:
        box = nearest[1]
        edge = "west" if box.right <= keepout.left else "north" if box.bottom >= keepout.top else "corner"
        print(f"{NAMES[info.layer]:<10} {PURPOSES[info.datatype]:<8} {nearest[0]:8.3f} um from the {edge} edge, "
              f"shape ({box.left * dbu:.2f} {box.bottom * dbu:.2f}) ({box.right * dbu:.2f} {box.top * dbu:.2f})")

print(f"{'FAIL' if inside else 'PASS'}  {inside} shapes in the keep-out")
sys.exit(1 if inside else 0)
