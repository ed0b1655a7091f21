# ============================================================
# session.tcl : top views, wire values and checks
# ============================================================

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(TOP_BUILD)
set reports   $build_dir/reports
file mkdir $reports
source [file join $flow_dir .. common.tcl]
source [file join $flow_dir .. hooks.tcl]
source [file join $flow_dir settings.tcl]

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

proc load_top_views {corner} {
  load_views $corner
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PARTITION_LIB_[string toupper $corner])
}

# Setup is repaired at the slow corner and hold at the fast one, in
# one session. The SRAM's typical view serves both.
proc load_top_corners {corners} {
  global tech_lef cell_lefs sram_lef sram_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_lef $::env(PARTITION_LEF)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $::env(PARTITION_LIB_[string toupper $corner])
  }
}

proc set_top_wire_values {} {
  set_wire_values
  # The platform's signal average is fitted to blocks routed mostly on
  # M2 and M3. The spine's long buses run on M4 to M7, at about half
  # that resistance, for which M5 stands.
  set_wire_rc -signal -layer M5
  # The platform leaves M8 and M9 without resistance, which stops
  # the grid analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# The bumps feed the grid through source points, so the supplies
# have no pins for the grid check to find.
proc check_grid {args} {
  global_connect
  foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals {*}$args
  }
}

# Inputs that the logic never reads, such as the low AXI address bits,
# are listed as endpoints once repair has taken their buffers away.
proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 0 || [get_property $port direction] ne "input"} {
    return 0
  }
  return [expr {[llength [get_fanout -from $port -endpoints_only -flat]] == 0}]
}

# The reset synchronizers' first stages are bounded by set_max_delay
# alone, which check_setup lists as unconstrained, and the spare
# flops' clocks are tied until a change wires them. Every other
# finding fails the stage.
proc check_top_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
  set log [utl::teeStringEnd]
  set faults {}
  set finding ""
  set spares 0
  foreach line [split $log \n] {
    if {[regexp {^Warning: There are [0-9]+ (unconstrained endpoints|unclocked register)} $line -> finding]} {
      continue
    }
    if {[regexp {^Warning: } $line]} {
      set finding other
      lappend faults $line
    } elseif {[regexp {^  (\S+)$} $line -> pin]} {
      if {$finding eq "unclocked register" && [regexp {^spare_c[0-9]+_[a-z0-9]+/CLK$} $pin]} {
        incr spares
      } elseif {$finding eq "unclocked register"} {
        lappend faults "unclocked register pin $pin"
      } elseif {![string match {*_reset.*first_stage*/D} $pin] && ![unread_input $pin]} {
        lappend faults "unconstrained endpoint $pin"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "constraints: [join [lrange $faults 0 9] {; }]"
  }
  if {$spares > 0} {
    puts "constraints: $spares clock pins of spare flops are tied"
  }
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

proc report_top_stage {name} {
  global reports
  set folder $reports/$name
  file mkdir $folder

  report_worst_slack -max -digits 3 >  $folder/timing.rpt
  report_tns -max -digits 3         >> $folder/timing.rpt
  report_worst_slack -min -digits 3 >> $folder/timing.rpt
  report_tns -min -digits 3         >> $folder/timing.rpt

  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $folder/setup_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $folder/hold_paths.rpt
  report_clock_skew -scenes slow -digits 1  > $folder/clock_skew.rpt
  report_clock_skew -scenes fast -digits 1 >> $folder/clock_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.rpt
  write_figures $folder/figures.rpt
}
