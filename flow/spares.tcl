# ============================================================
# spares.tcl : spare cell clusters in the base layers
# ============================================================
#
# A cluster is a tie-low cell and one cell of each kind in the
# level's mix. Every input of the cluster, the flops' clock, data and
# scan pins included, is tied to the cluster's tie cell, and every
# output is left open. The names are fixed, since the hand-off lists
# them and a metal-only change picks them by name:
#
#   spare_cNNN_tielo   tie cell, output net spare_cNNN_tie
#   spare_cNNN_KIND    one cell of the mix, KIND as the mix names it
#
# Sites are chosen on the placed design, before repair, from the
# registers and clock gates that a change is most likely to touch
# and then from all of them, so that every register and clock gate
# lies within the level's reach of a complete cluster (Manhattan
# distance, taken again on the final layout by the spare report).

# ------------------------------------------------------------
# Sites
# ------------------------------------------------------------

proc spare_is_register {master} {
  set name [$master getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name]}]
}

# Registers and clock gates as {name x y}, in microns, by name
proc spare_points {{pattern *}} {
  set block [ord::get_db_block]
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_c* $name] || ![spare_is_register [$inst getMaster]]} {
      continue
    }
    if {![string match $pattern $name]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list $name \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [lsort -index 0 $points]
}

# Greedy farthest-point cover: while some point lies further than
# reach from every site, a new site goes on the point furthest away.
# Sites given at the start count as placed already.
proc spare_cover {points sites reach} {
  set far {}
  foreach point $points {
    lassign $point name x y
    set best 1e9
    foreach site $sites {
      lassign $site sx sy
      set d [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$d < $best} {
        set best $d
      }
    }
    lappend far $best
  }
  while {[llength $points] > 0} {
    set worst -1.0
    set index -1
    set i 0
    foreach d $far {
      if {$d > $worst} {
        set worst $d
        set index $i
      }
      incr i
    }
    if {$worst <= $reach} {
      break
    }
    lassign [lindex $points $index] name sx sy
    lappend sites [list $sx $sy]
    set updated {}
    foreach point $points d $far {
      lassign $point name x y
      lappend updated [expr {min($d, abs($x - $sx) + abs($y - $sy))}]
    }
    set far $updated
  }
  return $sites
}

# A site near a macro's pins or the core's edge, where pin strips and
# channels leave the router little room, moves clear of them: out of
# each macro's box grown by the halo, and inside the core by the margin.
proc spare_clear_site {site halo margin} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  lassign $site x y
  foreach pass {1 2} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
      set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
      set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
      set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + $margin), [ord::dbu_to_microns [$core xMax]] - $margin)}]
    set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + $margin), [ord::dbu_to_microns [$core yMax]] - $margin)}]
  }
  return [list $x $y]
}

# Sites for the priority groups, each {pattern reach}, then for every
# register and clock gate at the level's reach. Sites are chosen
# closer by the given allowance, which legalization and the clearance
# from macros may take up.
proc spare_sites {groups reach {allowance 0.0} {halo 3.0} {margin 5.0}} {
  set sites {}
  foreach group $groups {
    lassign $group pattern group_reach
    set points [spare_points $pattern]
    if {[llength $points] == 0} {
      error "spares: no register or clock gate matches $pattern"
    }
    set before [llength $sites]
    set sites [spare_cover $points $sites [expr {$group_reach - $allowance}]]
    puts "spares: $pattern adds [expr {[llength $sites] - $before}] sites"
  }
  set before [llength $sites]
  set sites [spare_cover [spare_points] $sites [expr {$reach - $allowance}]]
  puts "spares: the level's reach of $reach um adds [expr {[llength $sites] - $before}] sites"
  set cleared {}
  set moved 0
  foreach site $sites {
    set clear [spare_clear_site $site $halo $margin]
    if {$clear ne $site} {
      incr moved
    }
    lappend cleared $clear
  }
  puts "spares: $moved sites moved clear of macros and the core's edge"
  return $cleared
}

# ------------------------------------------------------------
# Clusters
# ------------------------------------------------------------

# The cells of a cluster stand in two rows about its site, the flops
# in the upper one, so that legalization moves them little.
proc insert_spares {sites mix tie {first 0}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  lassign $tie tie_master tie_pin
  set tie_cell [$db findMaster $tie_master]
  if {$tie_cell eq "NULL"} {
    error "spares: no cell $tie_master"
  }
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set number $first
  foreach site $sites {
    lassign $site sx sy
    set cluster [format spare_c%03d $number]
    set net [odb::dbNet_create $block ${cluster}_tie]
    set tie_inst [odb::dbInst_create $block $tie_cell ${cluster}_tielo]
    [$tie_inst findITerm $tie_pin] connect $net
    set rows [list [list $tie_inst] {}]
    foreach entry $mix {
      lassign $entry kind master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master ${cluster}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
          $iterm connect $net
        }
      }
      set row [expr {[string match SDF* $master_name] || [string match DFF* $master_name] ? 1 : 0}]
      lset rows $row [concat [lindex $rows $row] [list $inst]]
    }
    set x0 [ord::microns_to_dbu $sx]
    set y0 [ord::microns_to_dbu $sy]

    # A site inside a placement region joins its group, or
    # legalization would push the cluster out of the region.
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {$x0 >= [$box xMin] && $x0 <= [$box xMax] && $y0 >= [$box yMin] && $y0 <= [$box yMax]} {
          foreach inst [concat {*}$rows] {
            $group addInst $inst
          }
          puts "spares: $cluster joins [$group getName]"
          break
        }
      }
    }
    foreach row $rows offset {0 1} {
      set width 0
      foreach inst $row {
        incr width [[$inst getMaster] getWidth]
      }
      set x [expr {$x0 - $width / 2}]
      foreach inst $row {
        $inst setLocation $x [expr {$y0 + $offset * $row_height}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr x [[$inst getMaster] getWidth]
      }
    }
    $net setDoNotTouch 1
    incr number
  }
  puts "spares: [llength $sites] clusters of [expr {[llength $mix] + 1}] cells"
}

# Legalized clusters keep their places from here on.
proc lock_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  puts "spares: $count cells locked"
}

# Centres of the complete clusters, their cells' area, the count of
# incomplete ones and the next free number
proc spare_clusters {mix} {
  set clusters [dict create]
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_c([0-9]+)_} [$inst getName] -> number]} {
      dict lappend clusters $number $inst
      set next [expr {max($next, [scan $number %d] + 1)}]
    }
  }
  set sites {}
  set area 0.0
  dict for {number insts} $clusters {
    if {[llength $insts] != [llength $mix] + 1} {
      continue
    }
    set xs 0
    set ys 0
    foreach inst $insts {
      set box [$inst getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    lappend sites [list [ord::dbu_to_microns [expr {round($xs / [llength $insts])}]] \
                        [ord::dbu_to_microns [expr {round($ys / [llength $insts])}]]]
  }
  return [list $sites $area [expr {[dict size $clusters] - [llength $sites]}] $next]
}

# The clock tree builder moves clock gates, so after the tree each
# register or clock gate that has left the reach of every cluster
# gets a new one.
proc add_spares {groups reach allowance mix tie} {
  lassign [spare_clusters $mix] sites area incomplete next
  set before [llength $sites]
  foreach group $groups {
    lassign $group pattern group_reach
    set sites [spare_cover [spare_points $pattern] $sites [expr {$group_reach - $allowance}]]
  }
  set sites [spare_cover [spare_points] $sites [expr {$reach - $allowance}]]
  set added {}
  foreach site [lrange $sites $before end] {
    lappend added [spare_clear_site $site 3.0 5.0]
  }
  puts "spares: [llength $added] clusters added after the tree"
  if {[llength $added] > 0} {
    insert_spares $added $mix $tie $next
  }
  return [llength $added]
}

# Largest distance from a register or clock gate to the nearest
# complete cluster, by group, for the stage's report
proc report_spares {file mix {groups {}}} {
  lassign [spare_clusters $mix] sites area incomplete next
  set out [open $file w]
  puts $out [format "%-18s %d" clusters [llength $sites]]
  puts $out [format "%-18s %d" incomplete $incomplete]
  puts $out [format "%-18s %.2f" spare_area_um2 $area]
  foreach group [concat $groups [list [list * {}]]] {
    set pattern [lindex $group 0]
    set worst 0.0
    set worst_name ""
    foreach point [spare_points $pattern] {
      lassign $point name x y
      set best 1e9
      foreach site $sites {
        lassign $site sx sy
        set best [expr {min($best, abs($x - $sx) + abs($y - $sy))}]
      }
      if {$best > $worst} {
        set worst $best
        set worst_name $name
      }
    }
    puts $out [format "reach %-16s %6.1f um  %s" $pattern $worst $worst_name]
  }
  close $out
  puts [format "spares: %d complete clusters, %.2f um2, reach %.1f um (%s)" [llength $sites] $area $worst $worst_name]
}
