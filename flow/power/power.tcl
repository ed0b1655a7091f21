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
# Band-stream cells
# ------------------------------------------------------------

# Buffers, inverters and delay cells between the band-stream inputs
# and the first register or partition pin, and the data pins of those
# registers, as the cell figures script lists them. Their power is also
# reported with the samples toggling at POWER_STREAM_RATE a bit and
# nanosecond, since the bench's samples toggle far less than sampled
# signals do.
set stream_cells {}
set stream_pins  {}
if {[info exists ::env(POWER_STREAM_CELLS)] && [file size $::env(POWER_STREAM_CELLS)] > 0} {
  set list [open $::env(POWER_STREAM_CELLS)]
  foreach line [split [string trim [read $list]] \n] {
    lassign $line name pin
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "power: band-stream cell $name is not in the design"
    }
    lappend stream_cells $cell
    if {$pin eq ""} {
      lappend stream_pins {*}[get_pins -of_objects $cell]
    } else {
      lappend stream_pins [get_pins $name/$pin]
    }
  }
  close $list
}
set_cmd_units -time ns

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
  if {[llength $stream_cells] > 0} {
    report_power -instances $stream_cells -format json -digits 4 > $out_dir/${name}_streams.json
    set_power_activity -pins $stream_pins -density $::env(POWER_STREAM_RATE) -duty 0.5
    report_power -instances $stream_cells -format json -digits 4 > $out_dir/${name}_streams_random.json
  }
}
