# expect: ^MISS 50/0 M5 drawing: differs, 1 shapes and 0 instances, held from the base$
# expect: ^GDS FAIL$
import sys

import klayout.db as db

source, broken = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# a wire of 2 um by 0.024 um in the middle of the die
middle = top.bbox().center()
length = round(2.0 / layout.dbu)
width = round(0.024 / layout.dbu)
wire = db.Box(middle.x - length // 2, middle.y - width // 2, middle.x + length // 2, middle.y + width // 2)
top.shapes(layout.layer(50, 0)).insert(wire)
print(f"added {wire} on 50/0")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(broken, options)
