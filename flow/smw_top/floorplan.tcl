# ============================================================
# floorplan.tcl : top outline, partitions, pins, taps and grid
# ============================================================

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(TOP_BUILD)
source [file join $flow_dir .. asap7.tcl]

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)

foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_liberty $::env(PARTITION_LIB_SLOW)

read_verilog $::env(TOP_NETLIST)
link_design smw_top
read_sdc $::env(TOP_SDC)

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

source $build_dir/geometry.tcl

initialize_floorplan -die_area $die_polygon -core_area $die_polygon -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Rows outside the spine would hold nothing but taps. The spine's own
# rows keep the halo from its edges too, where a rail on the notch's
# edge would get no strap above it.
lassign $spine spine_x0 spine_y0 spine_x1 spine_y1
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set row_low  [expr {round(($spine_y0 + $partition_halo) * $dbu)}]
set row_high [expr {round(($spine_y1 - $partition_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_low || [$box yMax] > $row_high} {
    odb::dbRow_destroy $row
  }
}

# ------------------------------------------------------------
# Partitions
# ------------------------------------------------------------

set placed {}
foreach cell [get_cells -filter "ref_name == $partition_master"] {
  set name [get_full_name $cell]
  if {![regexp $partition_pattern $name -> band] || ![info exists partition_slot($band)]} {
    error "no slot for partition $name"
  }
  lassign $partition_slot($band) x y orient
  place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
  lappend placed $band
}
if {[llength $placed] != [array size partition_slot]} {
  error "partitions placed: [lsort $placed], slots: [lsort [array names partition_slot]]"
}

# Outside the spine nothing but taps is placed.
foreach box $placement_blocks {
  create_blockage -region $box
}

# ------------------------------------------------------------
# Taps and pins
# ------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

source $build_dir/pins.tcl

# ------------------------------------------------------------
# Grid
# ------------------------------------------------------------

source [file join $flow_dir pdn.tcl]

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
