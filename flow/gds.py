# GDS merge

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = sys.argv[1]
gds_file = sys.argv[2]
black_boxes = sys.argv[3].split()

# Read the DEF with the kit's layer map, the LEF paths made absolute
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x28.lef")]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: {len(top)} top cells in {def_file}")
top = top[0]
print(f"gds: read {def_file}, top cell {top.name}")

# Read the cells' layouts into the design, where each fills the empty cell of its name
used = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
empty = {name for name in used if layout.cell(name).is_empty() and name not in black_boxes}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"), merge)

# Drop the library cells that the design does not use, and keep the macro as an empty black box
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
for name in black_boxes:
    if layout.has_cell(name):
        layout.cell(name).clear()
missing = [name for name in empty if layout.cell(name).is_empty()]
print(f"gds: {len(empty) - len(missing)} cells filled from the library, black boxes {' '.join(black_boxes)}")
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# Write the merged stream without dates, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
