# ============================================================
# gds.py : top GDS with the partition's layout merged in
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

# The layer map comes from the kit's technology, whose LEF paths count
# from its own folder, so the full paths are given here. The partition
# is one of the macro layouts and replaces its abstract.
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

# Only the SRAM, which the kit ships without a layout, may be empty.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram7_"):
        empty.append(cell.name)
partition = layout.cell("smw_band")
if partition is None or partition.is_empty():
    empty.append("smw_band")
if empty:
    sys.exit(f"gds: no layout for {', '.join(sorted(set(empty)))}")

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
