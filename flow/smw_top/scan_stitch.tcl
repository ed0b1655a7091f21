# ============================================================
# scan_stitch.tcl : top scan chains ordered along the spine
# ============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------

# The domain of a flop is the port at the root of its clock, traced
# back through buffers, inverters and clock gates.
proc clock_root {net} {
  global root_of
  set key [$net getName]
  if {[info exists root_of($key)]} {
    return $root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
  }
  if {$root eq ""} {
    error "scan: no clock port behind net $key"
  }
  set root_of($key) $root
  return $root
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] [list $x $y $inst]
}

# ------------------------------------------------------------
# Chain ports
# ------------------------------------------------------------

# The partitions' chains pass straight from their pins to the top's
# ports. The top's own chains are the scan ports that reach no
# partition.
proc reaches_partition {net} {
  global partition_master
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      return 1
    }
  }
  return 0
}

set scan_inputs  {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [reaches_partition $net]} {
    continue
  }
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend scan_inputs [list $bit $bterm]
  }
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend scan_outputs [list $bit $bterm]
  }
}
set scan_inputs  [lsort -integer -index 0 $scan_inputs]
set scan_outputs [lsort -integer -index 0 $scan_outputs]
set chain_count  [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
  error "scan: [llength $scan_inputs] scan inputs and [llength $scan_outputs] scan outputs of the top"
}

set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}
set needed [expr {int(ceil($flop_count * 1.1 / $max_chain_flops))}]
puts "scan: $flop_count flops in [dict size $domains] domains, $chain_count chains; $needed needed with 10% margin"
if {[dict size $domains] > $chain_count} {
  error "scan: more clock domains than chains"
}

# ------------------------------------------------------------
# Chain order
# ------------------------------------------------------------

# Chains are shared among domains by flop count. Each chain takes a
# strip of the spine from west to east and snakes across it, north
# along its west half and back south along its east half.
set chains {}
set left $chain_count
set remaining $flop_count
set later [dict size $domains]
foreach domain [lsort [dict keys $domains]] {
  set flops [dict get $domains $domain]
  incr later -1
  set share [expr {max(1, min($left - $later, round(double($left) * [llength $flops] / $remaining)))}]
  if {$later == 0} {
    set share $left
  }
  incr left -$share
  incr remaining -[llength $flops]

  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {$strip * $total / $share}]
    set last  [expr {($strip + 1) * $total / $share - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set top_y [tcl::mathfunc::max {*}[lmap entry $members {lindex $entry 1}]]

    # Flops behind one clock gate stay together. A shift path from one
    # gate's branch to another's sees the skew between the branches,
    # and chains ordered by place alone took about 7,900 hold buffers.
    set snake {}
    set branches [dict create]
    for {set k 0} {$k < [llength $members]} {incr k} {
      lassign [lindex $members $k] x y flop
      set along [expr {$k < $half ? $y : 2 * $top_y - $y}]
      set branch [[[$flop findITerm CLK] getNet] getName]
      lappend snake [list $along $branch $flop]
      dict lappend branches $branch $along
    }
    set centre [dict create]
    dict for {branch places} $branches {
      dict set centre $branch [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}]
    }
    set snake [lmap entry $snake {linsert $entry 0 [dict get $centre [lindex $entry 1]]}]
    set snake [lsort -real -index 0 [lsort -index 2 [lsort -integer -index 1 $snake]]]
    set order [lmap entry $snake {lindex $entry 3}]

    # No chain ends on the first stage of a synchronizer.
    set end [expr {[llength $order] - 1}]
    for {set k $end} {$k >= 0} {incr k -1} {
      if {![string match $sync_first_stage [[lindex $order $k] getName]]} {
        break
      }
    }
    if {$k < 0} {
      error "scan: chain of synchronizer stages only"
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

    if {[llength $order] > $max_chain_flops} {
      error "scan: chain of [llength $order] flops, over $max_chain_flops"
    }
    lappend chains [list $domain $order]
  }
}

# ------------------------------------------------------------
# Stitching
# ------------------------------------------------------------

# SDFH has only QN, so each flop passes on the complement of what it
# holds. The chain file gives each cell's polarity against scan_in.
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain domain position polarity instance"
foreach chain $chains input $scan_inputs output $scan_outputs {
  lassign $chain domain order
  set index [lindex $input 0]
  set previous [[lindex $input 1] getNet]
  set polarity 0
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    puts $report [format "%d %s %d %s %s" $index $domain $position [expr {$polarity ? "inverted" : "true"}] [$flop getName]]
    set output_pin [$flop findITerm QN]
    set previous [$output_pin getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${index}_$position"]
      $output_pin connect $previous
    }
    set polarity [expr {!$polarity}]
    incr position
  }

  # The tie that drove scan_out in the RTL gives way to a buffer
  # behind the last flop.
  set port_net [[lindex $output 1] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        error "scan: [$port_net getName] is driven by [$driver getName], not tied low"
      }
      if {[string match TIE* [[$driver getMaster] getName]]} {
        $iterm disconnect
      } else {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $chain_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  puts $report [format "%d %s %d %s %s" $index $domain $position [expr {$polarity ? "inverted" : "true"}] scan_out\[$index\]]
}
close $report
remove_idle_ties
global_connect

puts "scan: [llength $chains] chains stitched"
