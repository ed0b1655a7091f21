# ============================================================
# global_route.tcl : top global route and repair
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]
set sdc $::env(TOP_SDC)

# The router finds the clock nets by the constraints, so these are
# read before the route and again on its wires.
load_top_corners {slow fast}
read_db $build_dir/cts.odb
set_top_wire_values
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc
set_propagated_clock [all_clocks]
set_routing_layers -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# ------------------------------------------------------------
# Crossing streams
# ------------------------------------------------------------

source $build_dir/geometry.tcl
source [file join $flow_dir crossing_tracks.tcl]
add_crossing_blocks beside

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# ------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------

estimate_parasitics -global_routing
read_constraints $sdc
set_propagated_clock [all_clocks]
report_top_stage groute_before_repair

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_after_repair.rpt
check_placement -verbose

# ------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------

estimate_parasitics -global_routing
report_top_stage groute
check_top_constraints
check_grid

write_db  $build_dir/groute.odb
write_def $build_dir/groute.def
