# ============================================================
# place.tcl : repair and detailed placement at the slow corner
# ============================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/smw_band/settings.tcl
source $::env(FLOW_DIR)/spares.tcl
set out_dir $::env(STAGE_OUT)

load_views slow
read_db $out_dir/global_place.odb
read_constraints $::env(STAGE_SDC)
set_wire_values

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# The constraints give the outputs a load but no slew limit. Half the
# library's limit leaves the top level room for its own wire.
set_max_transition $output_slew_limit [all_outputs]

# Every input gets a buffer at its pin, so that the top level drives
# one small load and no logic sits right at the edge.
buffer_ports -inputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Timing repair takes out pin buffers, and a later hold buffer need
# not take every load of the port, so the inputs get their buffers
# again and keep them.
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# The clusters go in after repair, which they must not feed, with
# their sites taken from the legal registers, and keep the places of
# their own legalization.
insert_spares [spare_sites $spare_groups $spare_reach $spare_allowance] $spare_mix $spare_tie
detailed_placement
lock_spares
improve_placement
detailed_placement
check_placement -verbose

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0
      || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set sinks [$net getITerms]
  set inst  [[lindex $sinks 0] getInst]
  if {[llength $sinks] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    error "inputs: [$bterm getName] has no lone pin buffer"
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "inputs: $kept pin buffers kept"

# ------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------

estimate_parasitics -placement
check_constraints
check_supplies

set reports $out_dir/place
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/setup_wns.rpt
report_tns -digits 3              > $reports/setup_tns.rpt
report_worst_slack -min -digits 3 > $reports/hold_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 5000 -format end > $reports/failing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
write_figures $out_dir/place_figures.rpt
report_spares $reports/spares.rpt $spare_mix $spare_groups

save_stage placed
write_verilog -remove_cells [list $tap_cell] $out_dir/placed.v
