# ============================================================
# place.tcl : top scan, placement and repair at the slow corner
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]
source [file join $flow_dir .. spares.tcl]

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

load_top_views slow
read_db $build_dir/floorplan.odb
read_constraints $::env(TOP_SDC)
source $build_dir/geometry.tcl
set_top_wire_values

# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------

set out_dir $build_dir
source [file join $flow_dir .. smw_band scan_swap.tcl]

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------

# Each port buffer, with the clock gates that clock only its registers,
# must lie in its box beside the port's pins. The port's ready arrives
# late and steers the head and the slots within the cycle, and the
# head drives the port with the output budget spent outside.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach port [lsort [array names port_buffer_box]] {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $port_buffer_pattern [$inst getName] -> number] && $number == $port} {
      dict set members [$inst getName] $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [[[$inst findITerm GCLK] getNet] getITerms]
    set own 1
    foreach sink $sinks {
      set reader [$sink getInst]
      if {$reader ne $inst && ![dict exists $members [$reader getName]]} {
        set own 0
      }
    }
    if {$own && [llength $sinks] > 1} {
      dict set members [$inst getName] $inst
    }
  }

  lassign $port_buffer_box($port) x0 y0 x1 y1
  set region [odb::dbRegion_create $block port_buffer$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region port_buffer$port]
  dict for {name inst} $members {
    $group addInst $inst
  }
  puts "region: port_buffer$port holds [dict size $members] cells"
}

# ------------------------------------------------------------
# Stream holds
# ------------------------------------------------------------

# Each band-stream input drives one AND gate of its band's hold, which
# must stand where the port's wire meets the spine, so that no wire or
# repeater of the top toggles behind a closed hold: beside the pins on
# the west edge, and in the spine's south rows above the pins of the
# south edge, whose wires cross their partitions on M7. The pin buffer
# that every input receives lands at the same place, ahead of the gate.
set hold_depth 3.0
set south_bands {}
lassign $spine spine_x0 spine_y0 spine_x1 spine_y1
foreach band {0 1 2 3 4 5 6 7} {
  set gates [dict create]
  set xs {}
  set ys {}
  set edges {}
  foreach bterm [$block getBTerms] {
    if {![string match "band${band}_*" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] != 1} {
      error "stream hold: [$bterm getName] drives [llength $sinks] pins, not one gate"
    }
    set inst [[lindex $sinks 0] getInst]
    if {![string match AND2* [[$inst getMaster] getName]]} {
      error "stream hold: [$bterm getName] drives [[$inst getMaster] getName], not an AND gate"
    }
    dict set gates [$inst getName] $inst
    set box [$bterm getBBox]
    lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    lappend edges [expr {[$box xMin] == 0 ? "W" : ([$box yMin] == 0 ? "S" : "other")}]
  }
  set edges [lsort -unique $edges]
  if {[dict size $gates] != 257 || [llength $edges] != 1} {
    error "stream hold: band $band has [dict size $gates] gates on edges $edges"
  }
  set low_x  [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y  [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  switch $edges {
    W {
      set box [list $spine_x0 [expr {max($low_y - 1.0, $spine_y0)}] \
        [expr {$spine_x0 + $hold_depth}] [expr {min($high_y + 1.0, $spine_y1)}]]
    }
    S {
      set box [list [expr {$low_x - 1.0}] $spine_y0 [expr {$high_x + 1.0}] [expr {$spine_y0 + $hold_depth}]]
    }
    default {
      error "stream hold: band $band has its pins on no edge that the holds serve"
    }
  }
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block stream_hold$band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region stream_hold$band]
  dict for {name inst} $gates {
    $group addInst $inst
  }
  puts [format "region: stream_hold%d holds %d gates in %.3f %.3f %.3f %.3f" $band [dict size $gates] {*}$box]
  if {$edges eq "S"} {
    lappend south_bands $band
  }
}

# A south hold gate that the enable's fanout pulls aside lengthens
# the crossing wire, which the port's driver alone must charge, and a
# pin buffer starts at the pin itself, below the partition. So each
# cell from the pin up to its hold gate goes above the pin, in the
# spine's lowest row, before repair and legalization.
proc place_south_streams {} {
  global south_bands spine_y0 block dbu
  set rows {}
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= round($spine_y0 * $dbu)} {
      lappend rows $y
    }
  }
  set row_y [tcl::mathfunc::min {*}$rows]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^band(\d+)_} [$bterm getName] -> band] || [lsearch $south_bands $band] < 0} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set net [$bterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        break
      }
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $row_y
      $inst setPlacementStatus PLACED
      incr moved
      if {[string match AND2* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm Y] getNet]
    }
  }
  puts "stream holds: $moved south stream cells above their pins"
}

# ------------------------------------------------------------
# Placement for the chain order
# ------------------------------------------------------------

global_placement -density $place_density -random_seed $place_seed
source [file join $flow_dir scan_stitch.tcl]

# ------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
place_south_streams

# With the regions kept, a repeater that repair put behind band 4's
# gates was legalized inside their box at the west edge, 300 um back
# along its own path, and the path missed by 394 ps. The regions have
# done their work once the gates are placed, so they go.
foreach band {0 1 2 3 4 5 6 7} {
  set group [$block findGroup stream_hold$band]
  set region [$block findRegion stream_hold$band]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
check_grid -floorplanning
write_db $build_dir/global_place.odb

# ------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------

# Every input gets a buffer at its pin, so that no logic sits right
# at the edge and the driver outside sees one small load.
buffer_ports -inputs -buffer_cell $pin_buffer
place_south_streams

run_hook repair_effort $repair_effort
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Timing repair can take out a pin buffer, which left 13 AXI address
# inputs driving logic straight from the pin, so those get one again.
buffer_ports -inputs -buffer_cell $pin_buffer
place_south_streams

# Timing repair takes out buffers that design repair put on long
# wires behind weak cells, such as full adders that drive a port
# buffer across the spine, so design repair runs again last, on
# fresh estimates of the legal placement.
detailed_placement

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# The clusters go in after repair, which they must not feed, with
# their sites taken from the legal registers, and keep the places of
# their own legalization.
insert_spares [spare_sites $spare_groups $spare_reach $spare_allowance] $spare_mix $spare_tie
detailed_placement
lock_spares
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
detailed_placement
check_placement -verbose

# Repair after the tree took the pin buffer off 13 stream inputs, which
# then met their hold gates directly, against sign-off's rule of a
# buffer at every input, so the streams' pin buffers are kept as placed.
set kept 0
foreach bterm [$block getBTerms] {
  if {![string match band* [$bterm getName]]} {
    continue
  }
  set sinks [[$bterm getNet] getITerms]
  set inst [[lindex $sinks 0] getInst]
  if {[llength $sinks] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    error "stream hold: [$bterm getName] has no lone pin buffer"
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "stream holds: $kept pin buffers kept"

# ------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------

estimate_parasitics -placement
check_top_constraints
check_grid

write_db  $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog -remove_cells [list $tap_cell] $build_dir/placed.v
write_figures $build_dir/place_figures.rpt
report_spares $reports/place_spares.rpt $spare_mix $spare_groups

report_worst_slack -max -digits 3 > $reports/place_setup_wns.rpt
report_tns -digits 3              > $reports/place_setup_tns.rpt
report_worst_slack -min -digits 3 > $reports/place_hold_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 5000 -format end > $reports/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

# Grid drop from the bumps, with default activity and no partition
# power, which proves the feed more than it measures the drop
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/$net.vsrc -voltage_file $reports/place_ir_$net.csv
}

# Congestion from a trial global route; the database above stays unrouted.
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
