# ============================================================
# route.tcl : band partition detailed route and fill
# ============================================================

source $::env(FLOW_DIR)/smw_band/session.tcl
set out_dir $::env(STAGE_OUT)
set sdc     $::env(STAGE_SDC)

load_corners {slow fast}
read_db $out_dir/groute.odb
set_wire_values
set_routing_layers -clock $min_clock_layer-$max_routing_layer

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

# The cell figures are taken before the fill. Fill and decap cells go
# in ahead of the router, which then keeps its wires clear of them.
set reports $out_dir/route
file mkdir $reports
write_figures $reports/cells.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

detailed_route \
  -output_drc           $reports/drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

# The database is written before extraction, which drops the
# router's patches.
save_stage routed

# ------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/routed.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
set_max_transition $output_slew_limit [all_outputs]
check_constraints
check_supplies
report_stage route

write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out_dir/routed.v
