# ----------------------------------------------------------------------------
# def2gds.py
# Streams the routed DEF to GDS with the cells' layouts
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/def2gds.py -rd def_file=DEF -rd gds_file=GDS
#   -rd tech_file=LYT -rd lef_files="LEF ..." -rd cell_gds="GDS ..."
#   -rd black_boxes="REGEX"
# Cells stay instances. Cells matching black_boxes have no layout and are
# written empty.

import re
import sys

import pya


def fail(message):
    print("def2gds: " + message)
    sys.exit(1)


for name in ("def_file", "gds_file", "tech_file", "lef_files", "cell_gds", "black_boxes"):
    if name not in globals():
        fail("missing -rd " + name)

# The LEF paths of the platform's .lyt count from the DEF's folder, so they
# are replaced by full paths here; a wrong path loses every via silently.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail("no top cell in " + def_file)

# Cell layouts, all flavours in one library
library = pya.Layout()
for path in cell_gds.split():
    library.read(path)
library_cells = {cell.name: cell for cell in library.each_cell()}

# Each cell that the DEF places gets its layout in place of the LEF view.
# The reader makes a cell of each via, named VIA_*, which stays as it is.
boxes = re.compile(black_boxes)
placed = {inst.cell.name for inst in top.each_inst()} - {
    cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")}
missing = []
empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in placed:
        continue
    if cell.name in library_cells:
        cell.clear()
        cell.copy_tree(library_cells[cell.name])
    elif boxes.fullmatch(cell.name):
        cell.clear()
        empty.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    fail("no layout for " + ", ".join(sorted(missing)))

layout.cleanup()
layout.write(gds_file)
print("def2gds: %s, top %s, %d cells placed, black boxes: %s"
      % (gds_file, top.name, len(placed), ", ".join(sorted(empty)) or "none"))
