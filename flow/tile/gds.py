# hvx_tile GDS from the routed DEF

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.environ["GDS_DEF"]
gds_path = os.environ["GDS_OUT"]
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
vt_tags = ["L", "SL"]
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_tags]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vt_tags]

# Take the layer map and reader options from the platform's technology.
# Its LEF paths count from the DEF's folder, so they are replaced by full
# paths, or the vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs
config.read_lef_with_def = False

# Take each cell from the kit's GDS by its FOREIGN name, as an instance
config.macro_resolution_mode = 0
config.macro_layout_files = cell_gds
options.lefdef_config = config

# Read the DEF
print(f"gds: reading {def_path}", flush=True)
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances, {layout.cells()} cells", flush=True)

# Check that every cell is the kit's own layout, not an outline from its LEF
kit_cells = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")
                 and cell.name not in kit_cells)
if missing:
    print(f"gds: {len(missing)} cells are not in the kit's GDS, such as {', '.join(missing[:5])}", flush=True)
    sys.exit(1)

# Write the GDS
os.makedirs(os.path.dirname(gds_path), exist_ok=True)
layout.write(gds_path)
print(f"gds: wrote {gds_path}, {os.path.getsize(gds_path)} bytes", flush=True)
