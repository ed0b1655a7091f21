# ============================================================
# route.tcl : top fill, detailed route and extraction
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]
set sdc $::env(TOP_SDC)

load_top_corners {slow fast}
read_db $build_dir/groute.odb
set_top_wire_values
set_routing_layers -clock $min_clock_layer-$max_routing_layer

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

# The cell figures are taken before the fill, which goes in ahead of
# the router so that its wires keep clear of it.
file mkdir $reports/route
write_figures $reports/route/cells.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

detailed_route \
  -output_drc           $reports/route/drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

# The database is written before extraction, which drops the
# router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v

# ------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
report_top_stage route
check_top_constraints
check_grid
