# ============================================================
# crossing_tracks.tcl : own M7 tracks for the crossing streams
# ============================================================

# An input that enters at the south or north edge crosses a partition
# on M7 with no cell on the way, so its port's driver sees the whole
# wire. Where the router turned a stream under the partition onto the
# track beside another one, the coupling took its slew at the spine
# over the limit.

set crossing_layer_name M7

# ------------------------------------------------------------
# Crossing pins
# ------------------------------------------------------------

# Pins on M7 at the die's south or north edge, by the partition that
# they cross, which is the one nearest to their edge
proc crossing_pins {} {
  global crossing_layer_name partition_master
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions $inst
    }
  }

  set found [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $crossing_layer_name} {
          continue
        }
        if {[$box yMin] == [$die yMin]} {
          set edge S
        } elseif {[$box yMax] == [$die yMax]} {
          set edge N
        } else {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set nearest ""
        foreach inst $partitions {
          set bbox [$inst getBBox]
          if {$x <= [$bbox xMin] || $x >= [$bbox xMax]} {
            continue
          }
          set distance [expr {$edge eq "S" ? [$bbox yMin] - [$die yMin] : [$die yMax] - [$bbox yMax]}]
          if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [$inst getName]
            set nearest_distance $distance
          }
        }
        if {$nearest ne ""} {
          dict lappend found "$nearest $edge" $x
        }
      }
    }
  }
  if {[dict size $found] == 0} {
    error "crossing: no pins on $crossing_layer_name cross a partition"
  }
  return $found
}

# Span from the die's edge to the partition's far edge {x0 y0 x1 y1}
proc crossing_span {name edge} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set bbox  [[$block findInst $name] getBBox]
  if {$edge eq "S"} {
    return [list [$bbox xMin] [$die yMin] [$bbox xMax] [$bbox yMax]]
  }
  return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$die yMax]]
}

# ------------------------------------------------------------
# Blocks
# ------------------------------------------------------------

# Over each crossed partition M7 keeps the pins' tracks and one spare
# track midway between each pair, from the die's edge to the
# partition's far edge, and every other track is blocked. A stream
# that turns under the partition takes a spare track, so each stream
# has at least two empty tracks to either side.
#
# With every block in place the global router found too few tracks
# where streams turn and led hundreds of them round the partitions, so
# it sees only the blocks beside the pins' tracks ("beside"), and the
# rest ("rest") come in before the detailed route. A block covers one
# track, so the router counts the free tracks exactly and the blocks
# need only the narrow spacing.
proc add_crossing_blocks {which} {
  global crossing_layer_name
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer $crossing_layer_name]
  set width [$layer getWidth]
  set pitch [$layer getPitch]
  set count 0
  dict for {key xs} [crossing_pins] {
    lassign $key name edge
    lassign [crossing_span $name $edge] left y0 right y1
    set xs [lsort -integer -unique $xs]
    array unset reserved
    array unset beside
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
      for {set x $a} {$x <= $b - 3 * $pitch} {incr x [expr {3 * $pitch}]} {
        set reserved($x) 1
      }
    }
    set reserved([lindex $xs end]) 1
    foreach x $xs {
      set beside([expr {$x - $pitch}]) 1
      set beside([expr {$x + $pitch}]) 1
    }

    # The pins stand on tracks, so the tracks are counted from them, up
    # to three beyond the outer pins.
    set first [expr {[lindex $xs 0] - 3 * $pitch}]
    set last  [expr {[lindex $xs end] + 3 * $pitch}]
    set blocked 0
    for {set x $first} {$x <= $last} {incr x $pitch} {
      if {[info exists reserved($x)] || $x - $width / 2 < $left || $x + $width / 2 > $right
          || [info exists beside($x)] != ($which eq "beside")} {
        continue
      }
      odb::dbObstruction_create $block $layer [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1
      incr blocked
    }
    incr count $blocked
    puts [format "crossing: %s %s, %d pins and %d reserved tracks from %.3f to %.3f um, %d blocked %s" \
      $name $edge [llength $xs] [array size reserved] \
      [expr {double($first) / $dbu}] [expr {double($last) / $dbu}] $blocked $which]
  }
  puts "crossing: $count blocks on $crossing_layer_name"
}

# The blocks lie within the crossing spans. The notch's own
# obstructions reach the die's north edge too, and stay.
proc remove_crossing_blocks {} {
  set block [ord::get_db_block]
  # The route stage may have moved a partition onto the track grid
  # since the blocks were laid.
  set tolerance [$block getDbUnitsPerMicron]
  set spans {}
  dict for {key xs} [crossing_pins] {
    lappend spans [crossing_span {*}$key]
  }
  set count 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    foreach span $spans {
      lassign $span x0 y0 x1 y1
      if {[$box xMin] >= $x0 - $tolerance && [$box yMin] >= $y0 - $tolerance
          && [$box xMax] <= $x1 + $tolerance && [$box yMax] <= $y1 + $tolerance} {
        odb::dbObstruction_destroy $obstruction
        incr count
        break
      }
    }
  }
  puts "crossing: $count blocks removed"
}
