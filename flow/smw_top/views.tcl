# ============================================================
# views.tcl : top level abstract, timing model or mode constraints
# ============================================================

source [file join [file dirname [file normalize [info script]]] session.tcl]

set corner $::env(VIEW_CORNER)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set views  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $views

# One corner per session: with several loaded, every model takes the
# slow corner's clock-to-output, which hides hold at the chip level.
load_top_views $corner
read_db $build_dir/final.odb
set_top_wire_values
read_spef $build_dir/final.spef

# The constraints follow the parasitics, so that the port budgets
# count from the built tree's mean arrival. A mode that holds scan_en
# by case analysis ties the partitions' scan_en pins, which the reader
# notes for their timing models (STA-3793). Any other warning fails
# the session.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(STAGE_SDC)
set log [utl::teeStringEnd]
set faults [regexp -all -line {^\[WARNING STA-(?!3793\])[0-9]+\].*$} $log]
if {$faults > 0} {
  error "constraints: $faults warnings while reading $::env(STAGE_SDC)"
}
set_propagated_clock [all_clocks]

# A mode's constraints are written out whole, with each port budget's
# reference pin resolved, so that they stand without the helper.
if {$mode ne ""} {
  write_sdc -no_timestamp -digits 3 $views/smw_top_$mode.sdc
} else {
  write_timing_model -library_name smw_top_$corner $views/smw_top_$corner.lib
  # The stock abstract covers the bounding box. The outline script
  # then cuts it to the L and states the notch.
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/smw_top_box.lef
  }
}
