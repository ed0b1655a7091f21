# ============================================================
# stream_scan_hold.tcl : scan shift closes every stream hold
# ============================================================

# Each band's 257 hold gates hang on a buffer tree behind one inverter
# of its stream_open register's QN. A spare OR2 of that QN and scan_en
# goes in ahead of the inverter, so that the inverter gives the tree
# stream_open & !scan_en. The inverter keeps driving the tree, which
# keeps its wires, and no cell is left without a load. A NOR2 in the
# inverter's place would drive the whole tree from a weaker cell over
# a new root wire and leave the inverter idle, and an AND2 behind the
# inverter would need a spare inverter on scan_en as well.

set bands          {0 1 2 3 4 5 6 7}
set gates_per_band 257
set band_fixes     [dict create]

# The one inverter behind a register's QN, through buffers
proc enable_inverter {register} {
  set inverters {}
  foreach net [buffer_tree [[$register findITerm QN] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
        lappend inverters $inst
      }
    }
  }
  if {[llength $inverters] != 1} {
    error "eco: [$register getName] drives [llength $inverters] inverters, not one"
  }
  return [lindex $inverters 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# Hold gates on the buffer tree behind an inverter
proc tree_gates {inverter} {
  set gates 0
  foreach net [buffer_tree [[$inverter findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match AND2* [[[$iterm getInst] getMaster] getName]]} {
        incr gates
      }
    }
  }
  return $gates
}

# ------------------------------------------------------------
# Edits
# ------------------------------------------------------------

# The OR goes beside the cell that drives the inverter's net, the
# register or a buffer behind it, and takes the nearest scan_en. Where
# the inverter stands far from that driver, the OR then drives the
# long wire to it in place of the register's weak output. Two
# registers can share their nearest cluster, whose mix has one OR2.
# The AO21 of that cluster, with both AND inputs on the feed, gives
# the same OR to the second of them, which keeps both changes local.
proc band_cost {driver scan spare} {
  return [expr {[distance $spare $driver] + [lindex [nearest_place $scan $spare] 0]}]
}

proc eco_edit {} {
  set scan_en [pin_places [port_tree scan_en]]
  puts "eco: scan_en reaches [expr {[llength $scan_en] / 3}] cell pins through buffers"
  foreach band $::bands {
    set register [eco_inst "u_root_gates.stream_open\[$band\]\$_DFF_P_"]
    set inverter [enable_inverter $register]
    set gates    [tree_gates $inverter]
    if {$gates != $::gates_per_band} {
      error "eco: band $band's inverter [$inverter getName] reaches $gates hold gates, not $::gates_per_band"
    }

    set feed  [[$inverter findITerm A] getNet]
    set cost  [list band_cost [net_driver $feed] $scan_en]
    set spare [take_spare {or2 ao21} $cost $register]
    set scan  [lindex [nearest_place $scan_en $spare] 1]
    set pass  [eco_new_net stream_pass_$band]
    if {[string match *_or2 [$spare getName]]} {
      eco_connect [$spare findITerm A] $feed
    } else {
      eco_connect [$spare findITerm A1] $feed
      eco_connect [$spare findITerm A2] $feed
    }
    eco_connect [$spare findITerm B] $scan
    eco_connect [$spare findITerm Y] $pass
    eco_connect [$inverter findITerm A] $pass
    dict set ::band_fixes $band [list $register $inverter $spare $feed $scan $pass]
    puts "eco: band $band, [$feed getName] and [$scan getName] into [$spare getName], on to [$inverter getName]"
  }
}

# ------------------------------------------------------------
# Function in scan shift
# ------------------------------------------------------------

# With scan_en at 1 every band pin of every partition must be a
# constant 0. The base must fail this, or the check proves nothing.
proc eco_check {when} {
  set_case_analysis 1 [get_ports scan_en]
  set held 0
  set total 0
  foreach band $::bands {
    foreach pin [concat [get_pins u_band$band/band_valid] [get_pins u_band$band/band_data*]] {
      incr total
      if {[sta::pin_sim_logic_value $pin] eq "0"} {
        incr held
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  puts "eco: $when the change, $held of $total band pins are held at 0 in scan shift"
  if {$total != [llength $::bands] * $::gates_per_band} {
    error "eco: $total band pins found, not [expr {[llength $::bands] * $::gates_per_band}]"
  }
  if {$when eq "before" && $held == $total} {
    error "eco: the base holds every stream in scan shift already"
  }
  if {$when eq "after" && $held != $total} {
    error "eco: [expr {$total - $held}] band pins still move in scan shift"
  }
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

proc eco_report {folder} {
  set out [open $folder/bands.rpt w]
  puts $out [format "%-4s %-16s %-22s %-10s %8s %8s %-14s %9s %9s %9s" \
    band spare cell place_um reg_um inv_um scan_en_net setup_ss hold_ff scan_ff]
  close [open $folder/band_paths.rpt w]
  dict for {band fix} $::band_fixes {
    lassign $fix register inverter spare feed scan pass
    set output [get_pins [$spare getName]/Y]
    set enable [get_pins [$spare getName]/B]
    lassign [$spare getLocation] x y
    puts $out [format "%-4s %-16s %-22s %-10s %8.1f %8.1f %-14s %9s %9s %9s" \
      $band [$spare getName] [[$spare getMaster] getName] \
      [format %.2f,%.2f [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      [ord::dbu_to_microns [distance $register $spare]] [ord::dbu_to_microns [distance $spare $inverter]] \
      [$scan getName] \
      [path_slack -through $output -path_delay max -scenes slow] \
      [path_slack -through $output -path_delay min -scenes fast] \
      [path_slack -through $enable -path_delay min -scenes fast]]
    set paths [open $folder/band_paths.rpt a]
    puts $paths "band $band"
    close $paths
    report_checks -through $output -path_delay max -scenes slow -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $folder/band_paths.rpt
    report_checks -through $output -path_delay min -scenes fast -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $folder/band_paths.rpt
  }
  close $out
}
