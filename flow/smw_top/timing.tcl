# ============================================================
# timing.tcl : top timing of one mode and corner
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]

set stage  $::env(TIMING_STAGE)
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

load_top_views $corner
read_db $build_dir/$stage.odb
set_top_wire_values
set ::clock_tree_built [expr {$stage ni {placed global_place}}]
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} elseif {$stage in {placed global_place cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# The constraints follow the parasitics, so that the port budgets
# count from the built tree's mean arrival.
read_sdc [file join $flow_dir .. .. constraints smw_top $mode.sdc]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set prefix $reports/${stage}_${mode}_$corner
report_worst_slack -max -digits 3  > $prefix.rpt
report_tns -digits 3              >> $prefix.rpt
report_worst_slack -min -digits 3 >> $prefix.rpt
report_tns -min -digits 3         >> $prefix.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > ${prefix}_hold.rpt
