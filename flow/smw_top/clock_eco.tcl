# ============================================================
# clock_eco.tcl : port register clock balance on the routed top
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]
set sdc $::env(TOP_SDC)

load_top_corners {slow fast}
read_db $build_dir/routed.odb
set_top_wire_values
set_routing_layers -clock $min_clock_layer-$max_routing_layer
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/routed.spef
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
report_top_stage clock_eco_before

# ------------------------------------------------------------
# Port registers
# ------------------------------------------------------------

# Registers on the paths of the data ports, each with the clock that
# reaches it. Clocks, resets, test controls and scan ports set no
# port budget.
set data_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {[lsearch -exact $port_skew_skip $name] < 0 && ![string match scan_* $name]} {
    lappend data_ports $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_ports -endpoints_only -flat] \
                    [get_fanin -to $data_ports -startpoints_only -flat]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  foreach clock [get_property $clock_pin clocks] {
    dict set port_registers $inst [get_name $clock]
  }
}

# ------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------

# A register's clock arrives midway between its early and late
# rising edge, as sign-off takes it.
proc clock_arrival {inst clock corner} {
  set pin [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/CLK]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Offsets of the port registers from the mean arrival of all their
# clock's registers, which the port budgets count from, in ps.
proc port_offsets {corner} {
  global port_registers
  set arrivals {}
  dict for {inst clock} $port_registers {
    dict set arrivals $clock $inst [clock_arrival $inst $clock $corner]
  }
  set offsets {}
  dict for {clock times} $arrivals {
    set values [dict values $times]
    set mean [mean_clock_arrival $clock $corner]
    dict for {inst time} $times {
      dict set offsets $inst [expr {$time - $mean}]
    }
    puts [format "clock: %s at %s, %d port registers against a mean of %.1f ps, from %+.1f to %+.1f ps" $clock $corner \
      [llength $values] $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
  }
  return $offsets
}

# ------------------------------------------------------------
# Branches
# ------------------------------------------------------------

# The cells of a register's clock path, from its leaf towards the
# root, through buffers and gates.
proc clock_path {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$driver findITerm A]
    } else {
      break
    }
    lappend cells $driver
    set net [$input getNet]
  }
  return $cells
}

# The next larger cell of a buffer or gate in its ladder, or "".
proc larger_cell {inst} {
  global clock_buffer_sizes clock_gate_sizes
  set name [[$inst getMaster] getName]
  regexp {^([^_]+)(_.*)$} $name -> base flavour
  foreach ladder [list $clock_buffer_sizes $clock_gate_sizes] {
    set at [lsearch -exact $ladder $base]
    if {$at >= 0 && $at + 1 < [llength $ladder]} {
      set master [[ord::get_db] findMaster [lindex $ladder [expr {$at + 1}]]$flavour]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

# ------------------------------------------------------------
# Edits
# ------------------------------------------------------------

# A late branch gets its highest cell that drives only late port
# registers one size larger. An early leaf gets a delay buffer in
# front of its early port registers. The slow corner, where the
# branches differ most, decides.
set offsets [port_offsets slow]
port_offsets fast

set below {}
dict for {inst offset} $offsets {
  foreach cell [clock_path $inst] {
    dict lappend below $cell $inst
  }
}

set larger {}
set early  {}
dict for {inst offset} $offsets {
  if {$offset > $port_skew_aim} {
    set chosen ""
    foreach cell [clock_path $inst] {
      set all_late 1
      foreach register [dict get $below $cell] {
        if {[dict get $offsets $register] <= $port_skew_aim} {
          set all_late 0
          break
        }
      }
      if {!$all_late} {
        break
      }
      if {[larger_cell $cell] ne ""} {
        set chosen $cell
      }
    }
    if {$chosen ne ""} {
      dict set larger $chosen 1
    }
  } elseif {$offset < -$port_skew_aim} {
    dict lappend early [[$inst findITerm CLK] getNet] $inst
  }
}

# Without edits the routed database passes on as it is.
if {[dict size $larger] == 0 && [dict size $early] == 0} {
  puts "clock: every port register within $port_skew_aim ps of its mean, no edit"
  write_db  $build_dir/clocked.odb
  write_def $build_dir/clocked.def
  file copy -force $build_dir/routed.spef $build_dir/clocked.spef
  report_top_stage clock_eco
  exit
}

remove_fillers
global_route -start_incremental

foreach cell [dict keys $larger] {
  set master [larger_cell $cell]
  puts "clock: [$cell getName] from [[$cell getMaster] getName] to [$master getName]"
  replace_cell [sta::db_inst_to_sta $cell] [$master getName]
}

set delays 0
dict for {net registers} $early {
  set pins {}
  foreach inst $registers {
    lappend pins [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/CLK]
  }
  incr delays
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins \
    -buffer_name port_clock_delay_$delays -net_name port_clock_delay_$delays
  puts "clock: [$net getName] gets a delay buffer before [llength $pins] early port registers"
}
puts "clock: [dict size $larger] cells sized up, $delays delay buffers"
detailed_placement

# ------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------

global_route -end_incremental -congestion_report_file $reports/clock_eco_congestion.rpt
detailed_route \
  -output_drc           $reports/clock_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database is written before extraction, which drops the
# router's patches.
write_db  $build_dir/clocked.odb
write_def $build_dir/clocked.def

# ------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/clocked.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/clocked.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
port_offsets slow
port_offsets fast
report_top_stage clock_eco
check_top_constraints
check_grid
