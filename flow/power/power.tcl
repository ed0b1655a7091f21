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

# The cell figures script lists the pins that carry the band streams,
# from the inputs to the first register or partition pin, as 'NAME PIN
# BAND' (PIN '*' for every pin of a buffer). Their power is also
# reported with the samples toggling at POWER_STREAM_RATE a bit and
# nanosecond, since the bench's samples toggle far less than sampled
# signals do. A pin ahead of a hold (BAND '-') takes that rate in every
# run. A pin behind band b's hold, or in a partition behind its own
# ('own'), takes it times the share of the run in which the band's
# acq_write is high, from POWER_STREAM_OPEN. Behind a hold that stays
# closed for the whole run the pins keep the simulation's activity,
# whose held levels also set the cells' leakage.
set stream_cells {}
set stream_lines {}
if {[info exists ::env(POWER_STREAM_CELLS)] && [file size $::env(POWER_STREAM_CELLS)] > 0} {
  set list [open $::env(POWER_STREAM_CELLS)]
  foreach line [split [string trim [read $list]] \n] {
    if {[llength $line] != 3} {
      error "power: cannot read band-stream line '$line'"
    }
    lassign $line name pin band
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "power: band-stream cell $name is not in the design"
    }
    if {$pin eq "*"} {
      set pins [get_pins -of_objects $cell]
    } else {
      set pins [get_pins $name/$pin]
    }
    lappend stream_cells $cell
    lappend stream_lines [list $pins $band]
  }
  close $list
  set stream_cells [lsort -unique $stream_cells]
}

set open_share [dict create]
if {[info exists ::env(POWER_STREAM_OPEN)] && $::env(POWER_STREAM_OPEN) ne ""} {
  set shares [open $::env(POWER_STREAM_OPEN)]
  foreach line [split [string trim [read $shares]] \n] {
    lassign $line scope share
    if {![regexp {^u_band(\d+)$} $scope -> band] || ![string is double -strict $share]} {
      error "power: cannot read open share '$line'"
    }
    dict set open_share $band $share
  }
  close $shares
}

proc stream_density {band scope} {
  global open_share
  if {$band eq "-"} {
    return $::env(POWER_STREAM_RATE)
  }
  if {$band eq "own"} {
    if {![regexp {u_band(\d+)$} $scope -> band]} {
      error "power: scope $scope is no partition copy"
    }
  }
  if {![dict exists $open_share $band]} {
    error "power: no open share for band $band"
  }
  return [expr {$::env(POWER_STREAM_RATE) * [dict get $open_share $band]}]
}
set_cmd_units -time ns

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# Every cell named as a spare is reported by instance, for the leakage
# of the unused ones, which the power report picks by the netlist.
set spare_cells [get_cells -quiet spare_c*]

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
  if {[llength $spare_cells] > 0} {
    report_power -instances $spare_cells -format json -digits 4 > $out_dir/${name}_spares.json
  } else {
    set empty [open $out_dir/${name}_spares.json w]
    puts $empty "\[\]"
    close $empty
  }
  if {[llength $stream_cells] > 0} {
    report_power -instances $stream_cells -format json -digits 4 > $out_dir/${name}_streams.json
    foreach entry $stream_lines {
      lassign $entry pins band
      set density [stream_density $band $scope]
      if {$band ne "-" && $density == 0.0} {
        continue
      }
      set_power_activity -pins $pins -density $density -duty 0.5
    }
    report_power -instances $stream_cells -format json -digits 4 > $out_dir/${name}_streams_random.json
  }
}
