# ============================================================
# gds.py : partition GDS from the final DEF and cell layouts
# ============================================================

# Run as: klayout -zz -r gds.py -rd def=DEF -rd out=GDS
#   -rd lyt=TECH.lyt -rd lefs="LEF.." -rd layouts="GDS.."

import sys

import pya

def_path = globals()["def"]
out_path = globals()["out"]
lef_paths = globals()["lefs"].split()
layout_paths = globals()["layouts"].split()

# ------------------------------------------------------------
# Reader set-up
# ------------------------------------------------------------

# The technology's layer map is kept, but its LEF paths count from a
# folder of its own, so the full paths are given here.
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_layout_files = layout_paths
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_path, options)

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {len(tops)} top cells in {def_path}")
top = tops[0]

# The kit has no layout of the SRAM, so its cell stays empty. Any
# other empty cell means a missing layout file.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram7_"):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {', '.join(sorted(empty))}")

# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

# The writer stamps the library and every cell with the time of
# writing. Zero dates let two builds of one DEF give the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out_path, save_options)
print(f"gds: wrote {out_path} with top cell {top.name}")
