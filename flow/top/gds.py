# bolson_hvx GDS from the routed DEF

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.environ["GDS_DEF"]
gds_path = os.environ["GDS_OUT"]
tile_gds = os.path.abspath(os.environ["GDS_TILE"])
tile_cell = "hvx_tile"
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
vt_tags = ["L", "SL"]
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_tags]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vt_tags]

# Take the layer map and reader options from the platform's technology
# The reader takes LEF paths from the DEF's folder, so every path is given in full, or the vias
# and the tile would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs
config.read_lef_with_def = False

# Take each cell of the kit by its FOREIGN name from the kit's GDS
# The tile's LEF is left out here, so the reader makes an empty cell for it, which is filled below.
config.macro_resolution_mode = 0
config.macro_layout_files = cell_gds
options.lefdef_config = config

# Read the DEF
print(f"gds: reading {def_path}", flush=True)
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
target = layout.cell(tile_cell)
if target is None:
    print(f"gds: the DEF has no {tile_cell}", flush=True)
    sys.exit(1)

# Fill the tile's cell from its own GDS
# The tile's GDS holds the kit's cells, which are taken from the top's copy where the top has one,
# so that no kit cell comes twice or under a new name. Its via cells are the router's own and
# may differ from the top's of the same name, so they are copied under the tile's name.
kit_cells = set()
for path in cell_gds:
    kit = db.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
tile_layout = db.Layout()
tile_layout.read(tile_gds)
source = tile_layout.cell(tile_cell)
if source is None or source.bbox().empty():
    print(f"gds: {tile_gds} has no layout of {tile_cell}", flush=True)
    sys.exit(1)
if abs(tile_layout.dbu - layout.dbu) > 1e-12:
    print(f"gds: {tile_gds} has a database unit of {tile_layout.dbu} um, the top {layout.dbu} um", flush=True)
    sys.exit(1)
mapped = {}
copied = 0
for cell in tile_layout.each_cell():
    if cell.cell_index() == source.cell_index():
        continue
    if cell.child_instances():
        print(f"gds: {cell.name} in {tile_gds} has cells of its own", flush=True)
        sys.exit(1)
    name = cell.name if cell.name in kit_cells else f"{tile_cell}_{cell.name}"
    existing = layout.cell(name)
    if existing is None:
        existing = layout.create_cell(name)
        existing.copy_shapes(cell)
        copied += 1
    elif existing.bbox() != cell.bbox():
        print(f"gds: {name} differs between the kit and {tile_gds}", flush=True)
        sys.exit(1)
    mapped[cell.cell_index()] = existing.cell_index()
print(f"gds: {len(mapped)} cells under {tile_cell}, {copied} of them copied from its GDS", flush=True)
target.copy_shapes(source)
for inst in source.each_inst():
    array = inst.cell_inst
    if array.is_regular_array() or array.is_complex():
        print(f"gds: arrays and scaled cells in {tile_cell} are not expected", flush=True)
        sys.exit(1)
    target.insert(db.CellInstArray(mapped[array.cell_index], array.trans))
print(f"gds: top cell {top.name}, {top.child_instances()} instances, {layout.cells()} cells;"
      f" {tile_cell} holds {target.child_instances()} instances", flush=True)

# Check that every cell has its layout
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.bbox().empty()]
if empty:
    print(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}", flush=True)
    sys.exit(1)
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    print(f"gds: {len(renamed)} cells were renamed, such as {', '.join(sorted(renamed)[:5])}", flush=True)
    sys.exit(1)

# Write the GDS
os.makedirs(os.path.dirname(gds_path), exist_ok=True)
layout.write(gds_path)
print(f"gds: wrote {gds_path}, {os.path.getsize(gds_path)} bytes", flush=True)
