# ============================================================
# global_place.tcl : first placement and scan chain order
# ============================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/smw_band/settings.tcl
set out_dir $::env(STAGE_OUT)

load_views slow
read_db $out_dir/floorplan.odb
read_constraints $::env(STAGE_SDC)
set_wire_values

# ------------------------------------------------------------
# Placement for the chain order
# ------------------------------------------------------------

global_placement -density $place_density -random_seed $place_seed
source $::env(FLOW_DIR)/smw_band/scan_stitch.tcl

# ------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

check_constraints
check_supplies unplaced
save_stage global_place
write_verilog -remove_cells [list $tap_cell] $out_dir/global_place.v
write_figures $out_dir/global_place_figures.rpt
