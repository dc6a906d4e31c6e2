"""Deliberate test bug: a copy of the block's GDS with one M7 strap 9 nm past the north edge and a label past the south edge."""
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
outline = top.bbox()
die = layout.find_layer(235, 0)
if die is not None:
    outline = db.Region(top.begin_shapes_rec(die)).bbox()

m7 = layout.find_layer(70, 0)
strap = next(shape.bbox() for shape in top.shapes(m7).each() if shape.bbox().top == outline.top)
pushed = db.Box(strap.left, strap.top - 1000, strap.right, strap.top + int(round(0.009 / layout.dbu)))
top.shapes(m7).insert(pushed)
label_layer = layout.layer(19, 251)
top.shapes(label_layer).insert(db.Text("VSS", db.Trans(outline.left + 1000, outline.bottom - int(round(0.046 / layout.dbu)))))
layout.write(target)
print(f"wrote {target}: M7 strap at x {pushed.left * layout.dbu:.3f} um ends at {pushed.top * layout.dbu:.3f} um")
