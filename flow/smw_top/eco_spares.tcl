# ============================================================
# eco_spares.tcl : metal-only change on the routed top
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]
set sdc    $::env(TOP_SDC)
set change $::env(ECO_CHANGE)
set steps  {}

proc step_done {name start} {
  lappend ::steps [list $name [expr {[clock seconds] - $start}]]
}

set start [clock seconds]
load_top_corners {slow fast}
read_db $build_dir/base.odb
set block [ord::get_db_block]
set_top_wire_values
set_routing_layers -clock $min_clock_layer-$max_routing_layer
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/base.spef
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
step_done load $start

# ------------------------------------------------------------
# Base layers and connections
# ------------------------------------------------------------

# Every cell with its master, place and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# The net of every connected cell pin, supplies aside
proc pin_nets {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    foreach iterm [$net getITerms] {
      dict set pins [pin_name $iterm] $name
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A metal-only change keeps every cell as it was.
proc check_base_layers {before} {
  set after [cell_places]
  set faults {}
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
      continue
    }
    set now [dict get $after $name]
    if {[lindex $now 0] ne [lindex $place 0]} {
      lappend faults "$name resized from [lindex $place 0] to [lindex $now 0]"
    } elseif {[lrange $now 1 end] ne [lrange $place 1 end]} {
      lappend faults "$name moved from [lrange $place 1 end] to [lrange $now 1 end]"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added"
    }
  }
  if {[llength $faults] > 0} {
    error "eco: [llength $faults] cells differ from the base: [join [lrange $faults 0 9] {; }]"
  }
  puts "eco: [dict size $after] cells, none added, removed, resized or moved"
}

# Only the pins that the change names may change their net.
proc check_pins {before} {
  set after [pin_nets]
  set faults {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "open"}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : "open"}]
    if {$old ne $new && ![dict exists $::eco_pins $name]} {
      lappend faults "$name from $old to $new"
    }
  }
  if {[llength $faults] > 0} {
    error "eco: [llength $faults] pins changed outside the change: [join [lrange $faults 0 9] {; }]"
  }
  puts "eco: [dict size $::eco_pins] pins changed their net, as the change names them"
}

# ------------------------------------------------------------
# Edits
# ------------------------------------------------------------

set eco_nets  [dict create]
set eco_pins  [dict create]
set eco_taken [dict create]

proc eco_mark {net} {
  dict set ::eco_nets [$net getName] $net
}

# A dont_touch cell takes new connections only with the flag down for
# the edit, so the flag is lowered and raised again around it.
proc with_touch {inst script} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set failed [catch {uplevel 1 $script} message]
  $inst setDoNotTouch $held
  if {$failed} {
    error $message
  }
}

proc eco_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  eco_mark $net
  dict set ::eco_pins [pin_name $iterm] 1
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  with_touch [$iterm getInst] {
    $iterm disconnect
  }
  $net setDoNotTouch $held
}

proc eco_connect {iterm net} {
  eco_disconnect $iterm
  eco_mark $net
  dict set ::eco_pins [pin_name $iterm] 1
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  with_touch [$iterm getInst] {
    $iterm connect $net
  }
  $net setDoNotTouch $held
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  eco_mark $net
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst other} {
  lassign [inst_centre $inst] x1 y1
  lassign [inst_centre $other] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# ------------------------------------------------------------
# Spares
# ------------------------------------------------------------

# A spare is unused while every input, the flops' clock included, is
# on its own cluster's tie net and every output is open.
proc spare_unused {inst} {
  if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind] || $kind eq "tielo"} {
    return 0
  }
  if {[dict exists $::eco_taken [$inst getName]]} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${cluster}_tie"} {
      return 0
    } else {
      incr inputs
    }
  }
  return [expr {$inputs > 0}]
}

# Clusters by name, each with its cells' centre in database units
proc spare_clusters {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_c[0-9]+)_[a-z0-9]+$} [$inst getName] -> cluster]} {
      continue
    }
    lassign [inst_centre $inst] x y
    if {![dict exists $sums $cluster]} {
      dict set sums $cluster {0 0 0}
    }
    lassign [dict get $sums $cluster] sx sy count
    dict set sums $cluster [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set clusters [dict create]
  dict for {cluster sum} $sums {
    lassign $sum sx sy count
    dict set clusters $cluster [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  return $clusters
}

# Takes a spare of one of the given kinds, the first of them that is
# unused in its cluster, from the cluster for which the cost command,
# called with that spare appended, gives the least, and frees its
# inputs from the tie. The cost is in database units of wire.
proc take_spare {kinds cost near} {
  set best ""
  set least 0
  set candidates 0
  foreach cluster [dict keys [spare_clusters]] {
    foreach kind $kinds {
      set inst [[ord::get_db_block] findInst ${cluster}_$kind]
      if {$inst ne "NULL" && [spare_unused $inst]} {
        break
      }
      set inst NULL
    }
    if {$inst eq "NULL"} {
      continue
    }
    incr candidates
    set value [{*}$cost $inst]
    if {$best eq "" || $value < $least} {
      set best $inst
      set least $value
    }
  }
  if {$best eq ""} {
    error "eco: no unused [join $kinds { or }] left in [dict size [spare_clusters]] clusters"
  }
  use_spare $best
  puts [format "eco: %s (%s) taken of %d clusters with one free, %.1f um of wire estimated, %.1f um from %s" \
    [$best getName] [[$best getMaster] getName] $candidates [ord::dbu_to_microns $least] \
    [ord::dbu_to_microns [distance $best $near]] [$near getName]]
  return $best
}

# Takes a spare by name. Anything but an unused spare stops the change.
proc use_spare {inst} {
  if {![spare_unused $inst]} {
    error "eco: [$inst getName] is not an unused spare"
  }
  dict set ::eco_taken [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      eco_disconnect $iterm
    }
  }
}

# ------------------------------------------------------------
# Nets to connect to
# ------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A net with the nets of the buffer tree that it drives
proc buffer_tree {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ni $nets} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $nets
}

proc port_tree {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no net on port $port"
  }
  return [buffer_tree [$bterm getNet]]
}

# Cell pins of nets as {x y net}, in database units, for searches
proc pin_places {nets {leave {}}} {
  set places {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] in $leave} {
        continue
      }
      lappend places {*}[inst_centre [$iterm getInst]] $net
    }
  }
  if {[llength $places] == 0} {
    error "eco: none of [llength $nets] nets has a cell pin"
  }
  return $places
}

# Distance from the cell to the nearest of the places, and that net
proc nearest_place {places inst} {
  lassign [inst_centre $inst] x y
  set reach -1
  foreach {px py net} $places {
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$reach < 0 || $d < $reach} {
      set reach $d
      set best $net
    }
  }
  return [list $reach $best]
}

# ------------------------------------------------------------
# Reports of the changed nets
# ------------------------------------------------------------

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [ord::dbu_to_microns [$wire getLength]]
}

proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# ------------------------------------------------------------
# Change
# ------------------------------------------------------------

# The change script names its edits through the procedures above and
# may give eco_check, which judges the function on the database before
# and after the edits, and eco_report, which reports its nets.
set start [clock seconds]
set places [cell_places]
set pins   [pin_nets]
source $change
if {[llength [info procs eco_check]] > 0} {
  eco_check before
}

# The route keeps off the M7 tracks beside the crossing streams, as the
# top's own detailed route did, and the blocks go again once it is done.
source $build_dir/geometry.tcl
source [file join [file dirname [file normalize [info script]]] crossing_tracks.tcl]
add_crossing_blocks beside
add_crossing_blocks rest

global_route -start_incremental
eco_edit
foreach inst [dict values $eco_taken] {
  $inst setDoNotTouch 1
}
check_pins $pins
step_done edit $start

# ------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------

# The router leaves every other net as it lies. Its notes on pins
# without an access point (DRT-1231) can name nets that the change
# never touched, so those lose their wires too and the route runs
# once more.
set start [clock seconds]
file mkdir $reports/eco_spares
foreach net [dict values $eco_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $eco_nets] nets lose their wires: [lsort [dict keys $eco_nets]]"
global_route -end_incremental -congestion_report_file $reports/eco_spares/congestion.rpt

set rerouted [dict keys $eco_nets]
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc           $reports/eco_spares/drc.rpt \
      -bottom_routing_layer $min_routing_layer \
      -top_routing_layer    $max_routing_layer \
      -verbose              1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set stuck {}
  foreach {line name} [regexp -all -inline -line {DRT-1231\].*?net (\S+)} $log] {
    set net [$block findNet [string trim $name {'"(),.}]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend stuck $net
    }
  }
  if {$round > 1 || [llength $stuck] == 0} {
    error "eco: detailed route failed: $message"
  }
  foreach net $stuck {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
  puts "eco: DRT-1231 on [llength $stuck] nets, whose wires go too; routing again"
}
remove_crossing_blocks
set file [open $reports/eco_spares/drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -nocase -line {violation} $text]
if {[string trim $text] ne "" && $violations == 0} {
  set violations 1
}
step_done route $start

check_base_layers $places

# The database is written before extraction, which drops the
# router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v

# ------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------

set start [clock seconds]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
step_done extract $start

set start [clock seconds]
report_top_stage eco_spares
set out [open $reports/eco_spares/nets.rpt w]
puts $out [format "%-28s %10s" net wire_um]
foreach name [lsort [lsort -unique $rerouted]] {
  puts $out [format "%-28s %10.1f" $name [wire_um [$block findNet $name]]]
}
close $out
if {[llength [info procs eco_report]] > 0} {
  eco_report $reports/eco_spares
}
check_top_constraints
check_grid
if {[llength [info procs eco_check]] > 0} {
  eco_check after
}
step_done report $start

set out [open $reports/eco_spares/steps.rpt w]
foreach entry $steps {
  puts $out [format "%-10s %6d s" {*}$entry]
}
close $out

if {$violations > 0} {
  error "eco: the router left $violations violations, see $reports/eco_spares/drc.rpt"
}
