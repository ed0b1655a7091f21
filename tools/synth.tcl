# ============================================================
# synth.tcl : gatesyn script for one level
# ============================================================

set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_RTL)
set sdc     $::env(SYNTH_SDC)
set out     $::env(SYNTH_OUT)
source $::env(SYNTH_PLATFORM)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

# RVT first: the first library sets the units. The SRAM's own view
# is read last, since it counts in ns.
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_liberty $sram_lib

# A hardened partition enters by its timing view and abstract alone.
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
set block_lefs [expr {[info exists ::env(SYNTH_BLOCK_LEFS)] ? $::env(SYNTH_BLOCK_LEFS) : ""}]
foreach lib $block_libs {
  read_liberty $lib
}

set_dont_use $dont_use_cells
unset_dont_use $clock_gate_cell

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $block_lefs {
  read_lef $lef
}

# ------------------------------------------------------------
# Sources and settings
# ------------------------------------------------------------

read_rtl -top $top {*}$sources

# Modules that the layout fences as a whole keep their borders.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# Registers keep their names and polarity, also constant or equal
# ones, so that sign-off's RTL check can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -cells $clock_gate_cell
set_tie_cells -high $tie_high -low $tie_low

link_design

# An instantiated gate that is always enabled would go unless held.
set kept_cells [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend kept_cells $macro
}
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------

synthesize -stages $out/synth_hints
write_hints $out/synth_hints
write_netlist $out/synth.v

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

report_results          > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_estimate         > $out/synth_estimate.rpt
report_check_types      > $out/synth_limits.rpt

set cells 0
set slvt  0
set flops 0
set gates 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match ICG* $master]} {
    incr gates
  }
}
set summary [open $out/synth_summary.rpt w]
puts $summary [format "%-16s %d" cells $cells]
puts $summary [format "%-16s %d" flops $flops]
puts $summary [format "%-16s %d" clock_gates $gates]
puts $summary [format "%-16s %d" slvt_cells $slvt]
puts $summary [format "%-16s %.1f" slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
close $summary
