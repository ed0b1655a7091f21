# ============================================================
# place.tcl : top placement of the spine logic
# ============================================================

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(TOP_BUILD)
set reports   $build_dir/reports
file mkdir $reports
source [file join $flow_dir .. asap7.tcl]

set_thread_count 4

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)

foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_liberty $::env(PARTITION_LIB_SLOW)

read_db $build_dir/floorplan.odb
read_sdc $::env(TOP_SDC)
source $build_dir/geometry.tcl

# ------------------------------------------------------------
# Wire models
# ------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the
# grid analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $dont_use_cells

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

# The spine holds about a tenth of its area in cells, so a moderate
# target density keeps each unit near the pins it serves.
global_placement -timing_driven -density 0.6 -random_seed 1

# ------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

write_db  $build_dir/placed.odb
write_def $build_dir/placed.def

estimate_parasitics -placement
report_worst_slack -max                                 > $reports/place_wns.rpt
report_tns                                             >> $reports/place_wns.rpt
report_worst_slack -min                                >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
                                                        > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                        > $reports/place_limits.rpt
report_design_area                                      > $reports/place_area.rpt

# Grid drop from the bumps, with default activity and no partition
# power, which proves the feed more than it measures the drop
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/$net.vsrc -voltage_file $reports/place_ir_$net.csv
}

# Congestion from a trial global route; the database above stays unrouted.
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
