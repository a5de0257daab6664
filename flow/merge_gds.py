import fnmatch
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]
lef_files = os.environ["GDS_LEF_FILES"].split()
cell_gds_files = os.environ["GDS_CELL_FILES"].split()
allowed_empty = os.environ["GDS_ALLOW_EMPTY"].split()

# layer map from the kit's technology, LEF paths given whole since the kit's are relative to the DEF
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

# cells of the DEF are empty until the cell libraries fill them
for path in cell_gds_files:
    layout.read(path)

# library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell() or (cell.cell_index() != top.cell_index() and cell.is_empty()):
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            missing.append(cell.name)
if missing:
    sys.exit("merge: no layout for cells " + " ".join(sorted(missing)))

# no write times in the library and structure headers, so that a rebuild gives the same bytes
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"merge: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells")
