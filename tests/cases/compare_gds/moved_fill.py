# expect: ^MISS 2/0 fin drawing: differs, 0 shapes and 2 instances, held from the base$
# expect: ^MISS 100/0 BOUNDARY drawing: differs, 0 shapes and 2 instances, held from the base$
# expect: ^       - FILLER
# expect: ^GDS FAIL$
import re
import sys

import klayout.db as db

source, broken = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# the fill cell nearest the middle of the die
middle = top.bbox().center()
chosen = None
nearest = None
for instance in top.each_inst():
    if not re.match(r"(FILLER|DECAP)", instance.cell.name):
        continue
    distance = instance.bbox().center().distance(middle)
    if nearest is None or distance < nearest:
        nearest = distance
        chosen = instance
if chosen is None:
    sys.exit(f"{source}: no fill cell in {top.name}")

# one site of the cell rows is 0.054 um
before = str(chosen.trans)
chosen.transform(db.Trans(db.Vector(round(0.054 / layout.dbu), 0)))
print(f"moved {chosen.cell.name} from {before} to {chosen.trans}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(broken, options)
