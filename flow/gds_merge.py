import sys

import klayout.db as db

lyt, def_file, out_file = sys.argv[1:4]
lefs = [name for name in sys.argv[4:] if name.endswith(".lef")]
cell_gds = [name for name in sys.argv[4:] if name.endswith(".gds")]

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs

# cells take their drawn layout; the fakeram macros have none and keep the
# geometry of their LEF
libraries = []
for name in cell_gds:
    library = db.Layout()
    library.read(name)
    libraries.append(library)
options.lefdef_config.macro_layouts = libraries

layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{def_file}: {len(tops)} top cells, {', '.join(cell.name for cell in tops)}")
top = tops[0]

# The library and structure headers get zero dates in place of the write
# time, so that two merges of one layout give the same bytes.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.add_cell(top.cell_index())
layout.write(out_file, save)
print(f"{out_file}: top {top.name}, {layout.cells()} cells")
