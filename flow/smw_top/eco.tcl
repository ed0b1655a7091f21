# ============================================================
# eco.tcl : top repair round on extracted wires
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]
set sdc $::env(TOP_SDC)

load_top_corners {slow fast}
read_db $build_dir/clocked.odb
set_top_wire_values
set_routing_layers -clock $min_clock_layer-$max_routing_layer
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/clocked.spef
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
report_top_stage eco_before

# ------------------------------------------------------------
# Repair round
# ------------------------------------------------------------

# Long wires read slower once extracted than the global route's
# estimate, so slew, setup and hold are repaired once more on the
# extracted values. Fill comes out first and goes back after the
# touched nets are routed again.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before the round, setup %.1f ps and hold %.1f ps" $setup_wns $hold_wns]

remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route \
  -output_drc           $reports/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database is written before extraction, which drops the
# router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v

# ------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
report_top_stage final
check_top_constraints
check_grid
