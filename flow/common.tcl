# ============================================================
# common.tcl : design loading and checks shared by stages
# ============================================================

source [file dirname [info script]]/asap7.tcl

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------
# Loading
# ------------------------------------------------------------

proc load_views {corner} {
  global tech_lef cell_lefs sram_lef sram_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $sram_lib
}

proc set_wire_values {} {
  global platform_dir dont_use_cells min_routing_layer max_routing_layer
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# Every warning while the constraints are read fails the stage, so
# that a command whose objects match nothing never passes unseen.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $message"
  }
  set faults [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {$faults > 0} {
    error "constraints: $faults warnings while reading $sdc"
  }
}

# Unclocked registers, unconstrained endpoints and loops fail the
# stage; the other findings of check_setup are only reported. Spare
# flops, whose clock is tied until a change wires them, are the only
# registers that may be unclocked: a finding that lists nothing but
# pins of spare cells passes, and is counted.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
  set log [utl::teeStringEnd]
  set finding ""
  set items {}
  set spares 0
  foreach line [concat [split $log "\n"] [list "Warning: end"]] {
    if {[regexp {^Warning: } $line]} {
      if {$finding ne ""} {
        set own 0
        foreach item $items {
          if {![regexp {^(.*/)?spare_c[0-9]+_[a-z0-9]+/[A-Z]+$} $item]} {
            incr own
          }
        }
        if {$own > 0 || [llength $items] == 0} {
          error "constraints: $finding"
        }
        incr spares [llength $items]
      }
      set finding $line
      set items {}
    } elseif {$finding ne "" && [regexp {^\s+(\S+)\s*$} $line -> item]} {
      lappend items $item
    }
  }
  if {$spares > 0} {
    puts "constraints: $spares pins of spare flops are unclocked, as tied"
  }
}

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------

# Before detailed placement the cells are off their rows, so the grid
# is checked as at the floorplan.
proc check_supplies {{stage legal}} {
  global_connect
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supply: $open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$stage eq "legal"} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# ------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------

# Tie cells whose output no longer reaches any pin or port
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set idle {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set idle $net
      }
    }
    if {$idle ne ""} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $idle
    }
  }
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

proc write_figures {file} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
      incr flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set out [open $file w]
  puts $out [format "%-18s %d" cells $cells]
  puts $out [format "%-18s %d" flops $flops]
  puts $out [format "%-18s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $out [format "%-18s %.1f" cell_area_um2 $cell_area]
  puts $out [format "%-18s %.1f" macro_area_um2 $macro_area]
  puts $out [format "%-18s %.1f" core_area_um2 $core_area]
  puts $out [format "%-18s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $out

  if {100.0 * $slvt / max($cells, 1) >= $::max_slvt_pct} {
    error "cells: [format %.1f [expr {100.0 * $slvt / $cells}]]% SLVT, at most $::max_slvt_pct%"
  }
}

proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
}
