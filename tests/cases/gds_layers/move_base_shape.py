#!/usr/bin/env python3
"""GDS with one Activ shape offset by 0.5 um, a bad input for the layer comparison."""

import sys

import klayout.db as db

TOP = "gallego_ssw"
ACTIV = db.LayerInfo(1, 0)
OFFSET_UM = 0.5

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.cell(TOP)
activ = layout.find_layer(ACTIV)
if top is None or activ is None:
    sys.exit(f"{source}: no cell {TOP} or no Activ layer")

# Pick the lowest, then leftmost, placed Activ shape whose offset copy adds area
# to the flattened layer. A copy that lands on a neighbour's identical shape
# would leave the layer unchanged.
offset = db.Vector(round(OFFSET_UM / layout.dbu), 0)
placed = sorted((instance for instance in top.each_inst() if not instance.cell.shapes(activ).is_empty()),
                key=lambda item: (item.trans.disp.y, item.trans.disp.x, item.cell.name))
for instance in placed:
    polygon = next(iter(instance.cell.shapes(activ).each())).polygon.transformed(instance.cplx_trans)
    moved = polygon.moved(offset)
    nearby = db.Region(layout.begin_shapes_touching(top, activ, moved.bbox()))
    added = db.Region(moved) - nearby
    if not added.is_empty():
        break
else:
    sys.exit(f"{source}: no Activ shape whose offset copy changes the layer")

# Add the copy to the top cell, so only Activ changes
top.shapes(activ).insert(moved)
layout.write(target)
print(f"Wrote {target} with the Activ shape {polygon} of {instance.cell.name} at "
      f"{instance.trans.disp} copied into {TOP} {OFFSET_UM} um to the right "
      f"(adds {added.area() * layout.dbu ** 2:.3f} um2 to Activ)")
