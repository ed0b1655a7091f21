# ============================================================
# views.tcl : band partition abstract and one timing model
# ============================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/smw_band/settings.tcl
set out_dir $::env(STAGE_OUT)
set corner  $::env(VIEW_CORNER)
set stage   [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views   [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$out_dir/views"}]
file mkdir $views

# One corner per session: with several loaded, every model takes the
# slow corner's clock-to-output, which hides hold at the top.
load_views $corner
read_db $out_dir/$stage.odb
set_wire_values

# The routed partition is timed on its extracted wires and built tree.
# Views of the placed partition, which only the early checks of the
# top use, take estimated wires and ideal clocks.
if {$stage eq "final"} {
  read_spef $out_dir/final.spef
  set ::clock_tree_built 1
  read_constraints $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  read_constraints $::env(STAGE_SDC)
}

write_timing_model -library_name smw_band_$corner $views/smw_band_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smw_band.lef
}
