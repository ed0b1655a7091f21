# ============================================================
# flat_timing.tcl : top and partitions timed as one netlist
# ============================================================

source [file join [file dirname [file normalize [info script]]] .. asap7.tcl]

set top_dir       $::env(FLAT_TOP)
set partition_dir $::env(FLAT_PARTITION)
set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set reports       $::env(FLAT_REPORTS)
file mkdir $reports

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $sram_lib

# The partition's netlist defines smw_band, so its eight places are
# linked as logic rather than as the abstract.
read_verilog $partition_dir/final.v
read_verilog $top_dir/final.v
link_design smw_top

set_wire_rc -signal -layer M5
read_spef $top_dir/final.spef
foreach inst [get_cells -filter "ref_name == smw_band"] {
  read_spef -path [get_full_name $inst] $partition_dir/final.spef
}

# ------------------------------------------------------------
# Constraints and reports
# ------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] .. .. constraints smw_top $mode.sdc]
set_propagated_clock [all_clocks]

set prefix $reports/flat_${mode}_$corner
report_worst_slack -max -digits 3  > $prefix.rpt
report_tns -max -digits 3         >> $prefix.rpt
report_worst_slack -min -digits 3 >> $prefix.rpt
report_tns -min -digits 3         >> $prefix.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > ${prefix}_hold.rpt
