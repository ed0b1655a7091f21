# ============================================================
# model_check.tcl : flat figures behind a level's timing model
# ============================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)

# ------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------

# At the top, the partition's netlist comes first and defines
# smw_band, so that its eight places are timed as logic.
load_views $corner
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $level
read_spef $::env(CHECK_SPEF)

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The models hold no clock uncertainty, and their first table entry
# has an ideal input edge and no load beyond the port's own wire.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load 0 [all_outputs]

# The resets are bounded by set_max_delay, which a Liberty arc cannot
# hold. Their models keep the plain setup check against the clock
# pin, and a parent bounds them again, so the bound is lifted here.
unset_path_exceptions -setup -from [get_ports -quiet {rst_n reg_rst_n}]

# Each port is timed from or to the rising edge of a clock at zero
# delay. A delay without -add_delay replaces all of the constraints'
# own, and the outputs' are removed until the inputs are done.
set inputs    [all_inputs -no_clocks]
set outputs   [all_outputs]
set reference [lindex [all_clocks] 0]
set_output_delay 0 -clock $reference $outputs
unset_output_delay -clock $reference $outputs

# The figures are written for all ports, and again without the
# ports that CHECK_SKIP matches (the scan controls), whose arcs
# would otherwise hide the functional ones.
set skip [expr {[info exists ::env(CHECK_SKIP)] ? $::env(CHECK_SKIP) : "^$"}]
proc kept {ports} {
  set found {}
  foreach port $ports {
    if {![regexp $::skip [get_full_name $port]]} {
      lappend found $port
    }
  }
  return $found
}
set port_sets [list all $inputs $outputs functional [kept $inputs] [kept $outputs]]

set report [open $::env(CHECK_OUT) w]
puts $report [join {corner ports arc clock ps pin} "\t"]

proc record {ports arc clock value pin} {
  global report corner
  puts $report [join [list $corner $ports $arc [get_property $clock name] [format %.1f $value] $pin] "\t"]
}

# A clock that reaches no port gets no line, as in the model.
proc worst_end {ends better} {
  set found {}
  foreach end $ends {
    if {$found eq "" || [$better $end $found]} {
      set found $end
    }
  }
  return $found
}

proc lower_slack {new old} {
  expr {[get_property $new slack] < [get_property $old slack]}
}
proc later_arrival {new old} {
  expr {[get_property $new arrival] > [get_property $old arrival]}
}
proc earlier_arrival {new old} {
  expr {[get_property $new arrival] < [get_property $old arrival]}
}

# ------------------------------------------------------------
# Setup and hold at the inputs
# ------------------------------------------------------------

# The inputs are launched by the capturing clock, so that a setup
# need counts from one period after the launch. No multicycle path
# is set in the views' constraints.
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  foreach {ports from to} $port_sets {
    set late [worst_end [find_timing_paths -from $from -rise_to $clock -path_delay max -group_path_count 1] lower_slack]
    if {$late ne ""} {
      record $ports setup $clock [expr {$period - [get_property $late slack]}] \
        [get_full_name [get_property $late startpoint]]
    }
    set early [worst_end [find_timing_paths -from $from -rise_to $clock -path_delay min -group_path_count 1] lower_slack]
    if {$early ne ""} {
      record $ports hold $clock [expr {-[get_property $early slack]}] [get_full_name [get_property $early startpoint]]
    }
  }
  unset_input_delay -clock $clock $inputs
}

# ------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------

# The models carry clock-to-output without the on-chip variation,
# since a parent derates the model's arcs as cell delays. Setup and
# hold are checks, which a parent does not derate, so they keep it.
set_output_delay 0 -clock $reference $outputs
unset_timing_derate

foreach clock [all_clocks] {
  foreach {ports from to} $port_sets {
    set late [worst_end [find_timing_paths -rise_from $clock -to $to -path_delay max -group_path_count 1] later_arrival]
    if {$late ne ""} {
      record $ports output_max $clock [get_property $late arrival] [get_full_name [get_property $late endpoint]]
    }
    set early [worst_end [find_timing_paths -rise_from $clock -to $to -path_delay min -group_path_count 1] earlier_arrival]
    if {$early ne ""} {
      record $ports output_min $clock [get_property $early arrival] [get_full_name [get_property $early endpoint]]
    }
  }
}

close $report
