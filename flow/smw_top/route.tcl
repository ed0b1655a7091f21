# ============================================================
# route.tcl : top fill, detailed route and extraction
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]
set sdc $::env(TOP_SDC)

load_top_corners {slow fast}
read_db $build_dir/groute.odb
source $build_dir/geometry.tcl
set_top_wire_values
set_routing_layers -clock $min_clock_layer-$max_routing_layer

# ------------------------------------------------------------
# Partitions on the tracks
# ------------------------------------------------------------

# The partition's pins lie on its own M3 and M5 tracks, so its origin
# must fall on a common multiple of both pitches, or the router finds
# no access to half of them. A partition that is off by less than a
# pitch is moved onto that grid here, and one that is off by more
# stops the stage.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set partition_grid [expr {round(0.144 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  lassign [$inst getLocation] x y
  set aligned [expr {round(double($x) / $partition_grid) * $partition_grid}]
  if {abs($aligned - $x) > round(0.048 * $dbu)} {
    error "partition [$inst getName] lies [expr {abs($aligned - $x)}] units off the track grid"
  }
  if {$aligned != $x} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $aligned $y
    $inst setPlacementStatus $status
    puts "partition: [$inst getName] moved by [expr {($aligned - $x) / double($dbu)}] um onto the track grid"
  }
}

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

source [file join $flow_dir crossing_tracks.tcl]
add_crossing_blocks rest

detailed_route \
  -output_drc           $reports/route/drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

# The crossing streams are laid, and the blocks would only stand in
# the way of later repairs.
remove_crossing_blocks

# The database is written before extraction, which drops the
# router's patches.
write_db  $build_dir/routed.odb
write_def $build_dir/routed.def

# ------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/routed.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
report_top_stage route
check_top_constraints
check_grid
