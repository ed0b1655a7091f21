# ============================================================
# views.tcl : band partition abstract and one timing model
# ============================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/smw_band/settings.tcl
set out_dir $::env(STAGE_OUT)
set corner  $::env(VIEW_CORNER)
set views   $out_dir/views
file mkdir $views

# One corner per session: with several loaded, every model takes the
# slow corner's clock-to-output, which hides hold at the top.
load_views $corner
read_db $out_dir/final.odb
set_wire_values
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name smw_band_$corner $views/smw_band_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smw_band.lef
}
