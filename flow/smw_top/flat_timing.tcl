# ============================================================
# flat_timing.tcl : top and partitions timed as one netlist
# ============================================================

source [file join [file dirname [file normalize [info script]]] .. asap7.tcl]

set started [clock milliseconds]
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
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
# linked as logic rather than as the abstract, and flattened.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design smw_top

# The stitched file names every partition net by its place and
# carries each boundary net as one network from driver to loads.
read_spef $::env(FLAT_SPEF)

set prefix $reports/${mode}_$corner
report_parasitic_annotation -report_unannotated > ${prefix}_annotation.rpt
set channel [open ${prefix}_annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no annotation counts in ${prefix}_annotation.rpt"
}

# A driver with no load, on a net of its own or on none (an open
# adder carry), has no wire to extract, so it is counted apart from
# the nets that lost their parasitics.
set unannotated 0
set unloaded    0
set section     none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found} $line]} {
    set section other
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] != 1} {
      incr unannotated
    } elseif {$net in {"" NULL}} {
      incr unloaded
    } elseif {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
      incr unloaded
    } else {
      incr unannotated
    }
  }
}
if {$unannotated + $unloaded != $listed} {
  error "annotation report lists $listed drivers, $unannotated + $unloaded were read"
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# Only the top's constraints apply, with their derates on the
# partition's cells and wires too.
set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] .. .. constraints smw_top $mode.sdc]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

report_worst_slack -max -digits 3  > $prefix.rpt
report_tns -max -digits 3         >> $prefix.rpt
report_worst_slack -min -digits 3 >> $prefix.rpt
report_tns -min -digits 3         >> $prefix.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt

# ------------------------------------------------------------
# Named paths
# ------------------------------------------------------------

# The record ports' ready inputs to their port buffer's clock gates
# and to any register, the paths between the clocks, and the scan
# enable to the partitions' band registers, which shift mode times
# ahead of a capture cycle.
proc named_slack {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list none -]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [[$path vertex] pin]]]
}

set named [open ${prefix}_paths.tsv w]
puts $named [join {path setup_ps setup_endpoint hold_ps hold_endpoint} "\t"]
foreach port {0 1} {
  set enables {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    if {[string match "u_port_buffer$port/*" [get_full_name $gate]]} {
      lappend enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    }
  }
  if {[llength $enables] == 0} {
    error "no clock gate found in u_port_buffer$port"
  }
  set from [get_ports rec${port}_ready]
  puts $named [join [concat rec${port}_ready_to_gates [named_slack max -from $from -to $enables] \
    [named_slack min -from $from -to $enables]] "\t"]
  puts $named [join [concat rec${port}_ready [named_slack max -from $from] [named_slack min -from $from]] "\t"]
}
# Paths between the two clocks, whose slacks bound how far reg_clk may
# reach its pin before or after clk
foreach {from to} {clk reg_clk reg_clk clk} {
  set launch  [all_registers -clock [get_clocks $from]]
  set capture [all_registers -clock [get_clocks $to]]
  puts $named [join [concat ${from}_to_$to \
    [named_slack max -from $launch -to $capture] [named_slack min -from $launch -to $capture]] "\t"]
}

# Linking flattens the partitions, so the scan enable's path through
# the stream hold ends at their band registers, found by name.
set band_registers [get_cells -quiet -filter "full_name =~ u_band*/u_input.beat_valid* || full_name =~ u_band*/u_input.beat_data*" *]
if {[llength $band_registers] != 8 * 257} {
  error "[llength $band_registers] band registers found, expected [expr {8 * 257}]"
}
set band_pins [get_pins -of_objects $band_registers -filter "lib_pin_name == D"]
puts $named [join [concat scan_en [named_slack max -from [get_ports scan_en]] \
  [named_slack min -from [get_ports scan_en]]] "\t"]
puts $named [join [concat scan_en_to_band_registers \
  [named_slack max -from [get_ports scan_en] -to $band_pins] \
  [named_slack min -from [get_ports scan_en] -to $band_pins]] "\t"]
close $named

# One line of the summary table, times in ps
set figures [list $mode $corner \
  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
  $unannotated $partial $unloaded [expr {([clock milliseconds] - $started) / 1000}]]
set summary [open $prefix.summary w]
puts $summary [join $figures "\t"]
close $summary
