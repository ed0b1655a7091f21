# ============================================================
# global_route.tcl : band partition global route and repair
# ============================================================

source $::env(FLOW_DIR)/smw_band/session.tcl
set out_dir $::env(STAGE_OUT)
set sdc     $::env(STAGE_SDC)

# The router finds the clock nets by the constraints, so these are
# read before the route and again on its wires.
load_corners {slow fast}
read_db $out_dir/cts.odb
set_wire_values
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc
set_propagated_clock [all_clocks]
set_routing_layers -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

file mkdir $out_dir/groute
global_route -congestion_report_file $out_dir/groute/congestion.rpt -verbose

# ------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------

estimate_parasitics -global_routing
read_constraints $sdc
set_propagated_clock [all_clocks]
set_max_transition $output_slew_limit [all_outputs]
report_stage groute_before_repair

repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/groute/congestion_after_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "route: [trim_band_chains] buffer swaps at the band inputs"

# ------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------

check_constraints
check_supplies
report_stage groute

save_stage groute
