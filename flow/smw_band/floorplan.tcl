# ============================================================
# floorplan.tcl : band partition outline, macros, pins and grid
# ============================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/smw_band/settings.tcl
set out_dir $::env(STAGE_OUT)
source $out_dir/floorplan_numbers.tcl

load_views slow
read_verilog $out_dir/synth.v
link_design smw_band
read_constraints $::env(STAGE_SDC)

set block [ord::get_db_block]

# ------------------------------------------------------------
# Outline and tracks
# ------------------------------------------------------------

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]] \
  -site      $site
source $platform_dir/openRoad/make_tracks.tcl
set_wire_values

# ------------------------------------------------------------
# SRAM columns
# ------------------------------------------------------------

# The low half of each bank (bits 255:0) goes west, mirrored, so that
# the pin edges of both columns face the datapath between them.
# Bank order follows the instance names, bank 0 at the south end.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set west [lsort -dictionary [lsearch -all -inline -glob $srams $sram_low_pattern]]
set east [lsort -dictionary [lsearch -all -inline -glob $srams $sram_high_pattern]]
if {[llength $west] != $sram_per_column || [llength $east] != $sram_per_column} {
  error "floorplan: columns of [llength $west] and [llength $east] SRAMs, expected $sram_per_column each"
}

foreach column {west east} x [list $sram_west_x $sram_east_x] orientation {MY R0} {
  set y $sram_y
  foreach name [set $column] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$y + $sram_pitch}]
  }
}

# Macros must lie inside the core, on the manufacturing grid, and
# apart from each other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $corners x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "floorplan: $name lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    error "floorplan: $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      error "floorplan: $name overlaps another macro"
    }
  }
  lappend boxes $corners
}

# ------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

source $::env(FLOW_DIR)/smw_band/grid.tcl
pdngen

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# Every signal pin lies on the south (spine) edge, grouped by prefix
# in the order of the data flow. The clock keeps one fixed place.

place_pin -pin_name clk -layer M5 -location [list $clock_pin_x 0] -force_to_die_boundary

set ordered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rank -1
  foreach prefix $pin_groups {
    incr rank
    if {[string match $prefix* $name]} {
      break
    }
  }
  if {![string match [lindex $pin_groups $rank]* $name]} {
    error "pins: $name belongs to no group"
  }
  regexp {^(.*?)(?:\[([0-9]+)\])?$} $name -> base bit
  lappend ordered [list $rank $base [expr {$bit eq "" ? 0 : $bit}] $name]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -dictionary -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

if {[llength $ordered] != [llength $pin_slots]} {
  error "pins: [llength $ordered] ports for [llength $pin_slots] slots"
}
foreach entry $ordered slot $pin_slots {
  lassign $slot x layer
  place_pin -pin_name [lindex $entry 3] -layer $layer -location [list $x 0] -force_to_die_boundary
}

# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------

source $::env(FLOW_DIR)/smw_band/scan_swap.tcl

check_supplies unplaced
save_stage floorplan
write_figures $out_dir/floorplan_figures.rpt
