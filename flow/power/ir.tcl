# ============================================================
# ir.tcl : static IR drop of one level at full load
# ============================================================

source $::env(FLOW_DIR)/common.tcl

set out_dir $::env(IR_OUT)
set powers  $::env(IR_POWERS)
file mkdir $out_dir

# ------------------------------------------------------------
# Design and activity
# ------------------------------------------------------------

load_views typical
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PARTITION_LIB)
}
read_def $::env(IR_DEF)

# Outline and macros for the maps
set block [ord::get_db_block]
set layout [open $out_dir/layout.txt w]
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  foreach value $point {
    lappend corners [format %.3f [ord::dbu_to_microns $value]]
  }
}
puts $layout "die $corners"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $layout [format "block %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $layout

# As for power, no clock is defined, so that the simulation's activity
# drives clock nets too.

source $platform_dir/setRC.tcl
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# The partition is analysed as its copy that draws most.
if {$::env(IR_LEVEL) eq "band"} {
  set scope smw_tb/dut/[string trim [read [set file [open $powers/band_scope.txt]]]]
  close $file
  set table $powers/band_instances.txt
} else {
  set scope smw_tb/dut
  set table $powers/top_instances.txt
}
read_saif -scope $scope $::env(IR_SAIF)

# ------------------------------------------------------------
# Model powers
# ------------------------------------------------------------

# SRAMs draw the specification's model power, and each partition
# copy at the top its own cells and SRAMs, in place of their views.
set file [open $table]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name watts
  if {[sta::find_instance $name] eq "NULL"} {
    error "ir: no instance $name"
  }
  set_pdnsim_inst_power -inst $name -power $watts
}
close $file

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

# The platform gives M8 and M9 no resistance; these are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set supply(VDD) 0.70
set supply(VSS) 0.00

# The partition is fed where the top's M7 straps cross its M6 straps.
# The top's straps of each net are 10 um apart and 0.544 um wide, VDD
# first and VSS 5 um later. Their offset over a partition depends on
# its place, so the partition's own origin is taken.
set feed_pitch  10.0
set feed_offset(VDD) 2.0
set feed_offset(VSS) 7.0
set feed_width  0.544

proc strap_sources {net_name layer pitch offset width volts file} {
  set net [[ord::get_db_block] findNet $net_name]
  set out [open $file w]
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      set x0 [ord::dbu_to_microns [$wire xMin]]
      set x1 [ord::dbu_to_microns [$wire xMax]]
      set y  [expr {([ord::dbu_to_microns [$wire yMin]] + [ord::dbu_to_microns [$wire yMax]]) / 2.0}]
      for {set x [expr {ceil(($x0 - $offset) / $pitch) * $pitch + $offset}]} {$x <= $x1} {set x [expr {$x + $pitch}]} {
        puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
        incr count
      }
    }
  }
  close $out
  if {$count == 0} {
    error "ir: no $layer straps of $net_name to feed"
  }
}

# The top is fed at its bumps. The bump files carry the slow corner's
# supply, so copies with the typical one are written here.
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $supply($net)
  if {$::env(IR_LEVEL) eq "top"} {
    set in  [open $::env(IR_VSRC)/$net.vsrc]
    set out [open $out_dir/$net.vsrc w]
    foreach line [split [string trim [read $in]] \n] {
      lassign [split $line ,] x y size
      puts $out "[string trim $x], [string trim $y], [string trim $size], $supply($net)"
    }
    close $in
    close $out
  } else {
    strap_sources $net M6 $feed_pitch $feed_offset($net) $feed_width $supply($net) $out_dir/$net.vsrc
  }
  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.csv -error_file $out_dir/$net.errors
}
