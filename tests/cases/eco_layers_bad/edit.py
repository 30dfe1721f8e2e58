#!/usr/bin/env python3
# ============================================================================
# edit.py  Moves one gate polygon in a GDS copy
# ============================================================================

import sys

import klayout.db as db

GATE = db.LayerInfo(7, 0)
SHIFT = 0.010

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("tif")
gate = layout.layer(GATE)

# First inverter in the top cell
instance = next(instance for instance in top.each_inst()
                if instance.cell.name.startswith("INVx1_") and not instance.cell.bbox(gate).empty())
position = instance.dcplx_trans.disp
outline = instance.bbox()
print("flattened %s at (%.3f, %.3f)" % (instance.cell.name, position.x, position.y))
instance.flatten()

# Move one of its gate polygons
shape = next(shape for shape in top.shapes(gate).each() if shape.bbox().inside(outline))
print("moved gate polygon %s by %.3f um in x" % (shape.dbbox(), SHIFT))
shape.transform(db.DTrans(SHIFT, 0))
layout.write(target)
