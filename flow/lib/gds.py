import sys

import pya

# Run as: klayout -zz -r flow/lib/gds.py -rd def=D -rd out=G -rd lyt=T -rd lefs="..." -rd cells="..."
# with, at the top, -rd blocks="..." (GDS of hardened blocks) and -rd empty="..." (macros without
# a layout).

# LAYER MAP AND LEFS
# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so they are replaced by the full paths given.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()

# CELL LAYOUTS
# Every cell of the DEF is taken from the kit's GDS and kept as an instance.
blocks = globals().get("blocks", "")
empty_allowed = set(globals().get("empty", "").split())
libraries = []
for path in cells.split() + blocks.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)

# CHECKS
# A cell without shapes means a LEF or GDS is missing, except for the kit's
# register files, which have none.
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: {len(top)} top cells, expected one")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top[0].cell_index()
         and cell.name not in empty_allowed]
if empty:
    sys.exit(f"gds: {len(empty)} cells without shapes, such as {empty[0]}")

# The file carries no dates, so that a GDS written again from the same DEF
# keeps its digest, by which the sign-off finds a hardened block's own run.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: wrote {out}, top cell {top[0].name}, {layout.cells()} cells")
