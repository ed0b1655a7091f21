# ============================================================
# cts.tcl : top clock trees and timing repair
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]
set sdc $::env(TOP_SDC)

load_top_corners {slow fast}
read_db $build_dir/placed.odb
read_constraints $sdc
set_top_wire_values
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------
# Trees
# ------------------------------------------------------------

# clk enters at the bend and reaches the partitions through the root
# gates beside it. The builder counts each partition's own insertion
# delay from its timing view, so the top's registers are clocked at
# the latency of the partitions' registers.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew
detailed_placement

# The port buffers sit 300 um east of the entry behind three levels
# of clock gates, and the builder leaves them up to 280 ps later than
# the rest. Evening out the tree pulls them back.
repair_clock_tree -max_skew $clock_max_skew -judge_by worst_slack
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
check_top_constraints
check_grid

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
