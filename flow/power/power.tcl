# ============================================================
# power.tcl : typical-corner power of one level by scope
# ============================================================

source $::env(FLOW_DIR)/common.tcl

set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

load_views typical
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PARTITION_LIB)
}
read_def $::env(POWER_DEF)

# No clock is defined. With one, the clock's own rate would drive every
# pin of its network, although the top's root gates stop a partition's
# clock for most of an idle run. The simulation's activity covers every
# pin, clock nets included.

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

# Extracted parasitics when the level is routed, else estimates from
# the placement with the platform's wire values.
source $platform_dir/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted [file tail $::env(POWER_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set note [open $out_dir/parasitics.txt w]
puts $note $parasitics
close $note

# ------------------------------------------------------------
# Power of each scope
# ------------------------------------------------------------

# Each scope is one instance of the level in the bench, so one
# database serves every copy of a partition.
foreach scope $::env(POWER_SCOPES) {
  set name [file tail $scope]
  read_saif -scope $scope $::env(POWER_SAIF)
  report_activity_annotation > $out_dir/$name.annotation
  report_power -format json -digits 4 > $out_dir/$name.json
}

# ------------------------------------------------------------
# Band-stream cells of the top
# ------------------------------------------------------------

# Buffers and inverters between the band-stream ports and the
# partition pins, listed by the cell figures script.
if {[info exists ::env(POWER_STREAM_CELLS)] && [file size $::env(POWER_STREAM_CELLS)] > 0} {
  set list [open $::env(POWER_STREAM_CELLS)]
  set names [split [string trim [read $list]] \n]
  close $list
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "power: [expr {[llength $names] - [llength $cells]}] band-stream cells are not in the design"
  }
  report_power -instances $cells -format json -digits 4 > $out_dir/[file tail $scope]_streams.json
}
