# ============================================================
# timing.tcl : top timing of one mode and corner
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]

set stage  $::env(TIMING_STAGE)
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

load_top_views $corner
read_db $build_dir/$stage.odb
read_sdc [file join $flow_dir .. .. constraints smw_top $mode.sdc]
set_top_wire_values
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} elseif {$stage in {placed global_place}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set prefix $reports/${stage}_${mode}_$corner
report_worst_slack -max -digits 3  > $prefix.rpt
report_tns -digits 3              >> $prefix.rpt
report_worst_slack -min -digits 3 >> $prefix.rpt
report_tns -min -digits 3         >> $prefix.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > ${prefix}_hold.rpt
