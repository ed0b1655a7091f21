# ============================================================
# cts.tcl : top clock trees and timing repair
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]
source [file join $flow_dir .. spares.tcl]
set sdc $::env(TOP_SDC)

load_top_corners {slow fast}
read_db $build_dir/placed.odb
read_constraints $sdc
set_top_wire_values
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------
# Port buffer fences
# ------------------------------------------------------------

# Each port buffer's fence keeps every other cell out of its box,
# the tree's buffers too. These stood at the fence edges, up to
# 125 um from the gates that they drove, and the port registers'
# arrivals spread over 200 ps. Placement is done, so the fences are
# removed ahead of the tree.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {![string match port_buffer* [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ------------------------------------------------------------
# Gates at the head of subtrees
# ------------------------------------------------------------

# An ICGx1 that heads a subtree drove it with a 190 ps slew and took
# 100 ps, which left the rec0 port buffer's registers late. Gates
# that drive other gates or a wide group of registers get a stronger
# cell before the builder sizes the tree below them.
set block       [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster $clock_gate_strong]
set swapped     0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_c* [$inst getName]]} {
    continue
  }
  set sinks  0
  set heads  0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    incr sinks
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr heads
    }
  }
  if {$heads > 0 || $sinks >= $clock_gate_fanout} {
    $inst swapMaster $strong_gate
    incr swapped
  }
}
puts "clock: $swapped gates swapped for $clock_gate_strong"
detailed_placement

# ------------------------------------------------------------
# Trees
# ------------------------------------------------------------

# clk enters at the bend and reaches the partitions through the root
# gates beside it. The builder counts each partition's own insertion
# delay from its timing view, so the top's registers are clocked at
# the latency of the partitions' registers.
clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffers \
  -max_skew                     $clock_max_skew \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
detailed_placement

# The builder leaves each register gate where placement put it, and
# 372 of them drove their subtree over long wires with up to 356 ps
# of slew at the slow corner, which left the rec0 port buffer's slots
# 170 ps late. Those gates get the strong cell before the tree is
# evened out.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set swapped 0
foreach inst [get_cells -hierarchical *] {
  if {![string match ICGx1* [get_property $inst ref_name]] || [string match spare_c* [get_full_name $inst]]} {
    continue
  }
  set gated [get_pins -of_objects $inst -filter "name == GCLK"]
  if {[get_property $gated slew_max] > $clock_gate_slew} {
    replace_cell $inst $clock_gate_strong
    incr swapped
  }
}
puts "clock: $swapped gates on slow subtrees swapped for $clock_gate_strong"
detailed_placement

# The port buffers sit 300 um east of the entry behind three levels
# of clock gates, and the builder leaves them up to 280 ps later than
# the rest. Evening out the tree pulls them back.
run_hook balance_clock_tree $clock_max_skew
detailed_placement

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc
set_propagated_clock [all_clocks]
report_top_stage cts_tree

# ------------------------------------------------------------
# reg_clk against clk
# ------------------------------------------------------------

# The bridge's registers pass data between the two clocks in one core
# cycle, so reg_clk must reach its registers when clk reaches its
# own. A late reg_clk is left for repair; an early one gets delay
# cells at its port.
set core_arrival     [mean_clock_arrival clk slow]
set register_arrival [mean_clock_arrival reg_clk slow]
set lead [expr {$core_arrival - $register_arrival}]
puts [format "clock: clk %.1f ps, reg_clk %.1f ps at the slow corner" $core_arrival $register_arrival]
set delay_cells 0
set block [ord::get_db_block]
while {$lead > $register_clock_window && $delay_cells < 20} {
  set root_net [[$block findBTerm reg_clk] getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  incr delay_cells
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads \
    -buffer_name register_clock_delay_$delay_cells -net_name register_clock_delay_$delay_cells
  detailed_placement
  estimate_parasitics -placement
  set lead [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow]}]
}
puts [format "clock: reg_clk leads clk by %.1f ps after %d delay cells" $lead $delay_cells]

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# The tree builder moves clock gates, so a gate or register that has
# left the reach of every cluster gets a cluster of its own.
if {[add_spares $spare_groups $spare_reach $spare_allowance $spare_mix $spare_tie] > 0} {
  detailed_placement
  lock_spares
}

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

estimate_parasitics -placement
read_constraints $sdc
set_propagated_clock [all_clocks]
report_top_stage cts_before_repair

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------

estimate_parasitics -placement
report_top_stage cts
report_spares $reports/cts/spares.rpt $spare_mix $spare_groups
check_top_constraints
check_grid

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
