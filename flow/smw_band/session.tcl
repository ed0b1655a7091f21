# ============================================================
# session.tcl : two-corner sessions and stage reports
# ============================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/smw_band/settings.tcl

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, in
# one session. The SRAM's typical view serves both.
proc load_corners {corners} {
  global tech_lef cell_lefs sram_lef sram_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
  }
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

proc report_stage {name} {
  global out_dir
  set reports $out_dir/$name
  file mkdir $reports

  report_worst_slack -max -digits 3 >  $reports/timing.rpt
  report_tns -max -digits 3         >> $reports/timing.rpt
  report_worst_slack -min -digits 3 >> $reports/timing.rpt
  report_tns -min -digits 3         >> $reports/timing.rpt

  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/setup_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/hold_paths.rpt
  report_clock_skew -scenes slow -digits 1 > $reports/clock_skew.rpt
  report_clock_skew -scenes fast -digits 1 >> $reports/clock_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
  write_figures $reports/figures.rpt
}

# ------------------------------------------------------------
# Band input trim
# ------------------------------------------------------------

# The buffers ahead of each band register are swapped between
# flavours of one footprint, so that neither placement nor wires
# change. A faster flavour gives setup slack at the slow corner and
# takes hold slack at the fast one, and a slower flavour does the
# reverse. Each chain moves one way only, until the short side
# reaches its floor or the other side would drop below its own.
# Repair may have put its own buffers into a chain, so every buffer
# between the pin and the register takes part.
proc band_chain {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc trim_step {chain step} {
  global band_trim_flavours
  foreach inst $chain {
    if {![regexp {^(.*_)([A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} {
      continue
    }
    set next [expr {[lsearch -exact $band_trim_flavours $flavour] + $step}]
    if {$next < 0 || $next >= [llength $band_trim_flavours]} {
      continue
    }
    set master [[ord::get_db] findMaster $base[lindex $band_trim_flavours $next]]
    if {$master eq "NULL"} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
    return 1
  }
  return 0
}

proc trim_band_chains {} {
  global band_trim_setup band_trim_hold
  set swaps 0
  foreach pin [get_fanout -from [get_ports {band_valid band_data[*]}] -endpoints_only -flat] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup < $band_trim_setup && $hold > $band_trim_hold} {
      set step -1
    } elseif {$hold < $band_trim_hold && $setup > $band_trim_setup} {
      set step 1
    } else {
      continue
    }
    set chain [band_chain $pin]
    while {[trim_step $chain $step]} {
      incr swaps
      set setup [get_property $pin slack_max]
      set hold  [get_property $pin slack_min]
      if {$step < 0 && ($setup >= $band_trim_setup || $hold <= $band_trim_hold)} {
        break
      }
      if {$step > 0 && ($hold >= $band_trim_hold || $setup <= $band_trim_setup)} {
        break
      }
    }
  }
  return $swaps
}
