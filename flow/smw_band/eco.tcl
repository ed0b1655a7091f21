# ============================================================
# eco.tcl : band partition timing ECO on extracted wires
# ============================================================

source $::env(FLOW_DIR)/smw_band/session.tcl
set out_dir $::env(STAGE_OUT)
set sdc     $::env(STAGE_SDC)

load_corners {slow fast}
read_db $out_dir/routed.odb
set_wire_values
set_routing_layers -clock $min_clock_layer-$max_routing_layer
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/routed.spef
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_max_transition $output_slew_limit [all_outputs]
report_stage eco_before

# ------------------------------------------------------------
# Band input trim
# ------------------------------------------------------------

puts "eco: [trim_band_chains] buffer swaps at the band inputs"

# ------------------------------------------------------------
# Repair of what is left
# ------------------------------------------------------------

# A miss, or hold slack under the margin anywhere but at the band
# inputs, gets a repair round: fillers out, repair on the extracted
# wires, incremental global route, detailed route of the touched
# nets and fill again. The repair pads the band inputs as well, and
# a second trim gives their setup slack back.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: after the trim, setup %.1f ps and hold %.1f ps" $setup_wns $hold_wns]

set band_ends {}
foreach pin [get_fanout -from [get_ports {band_valid band_data[*]}] -endpoints_only -flat] {
  dict set band_ends [get_full_name $pin] 1
}
set short_hold 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 \
    -endpoint_path_count 1] {
  if {![dict exists $band_ends [get_full_name [get_property $path endpoint]]]} {
    incr short_hold
  }
}
puts "eco: $short_hold endpoints away from the band inputs under $hold_margin ps of hold slack"

if {$setup_wns < 0 || $hold_wns < 0 || $short_hold > 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup_wns < 0} {
    repair_timing -setup -repair_tns 100 -skip_pin_swap
  }
  repair_timing -hold -hold_margin $hold_margin
  puts "eco: [trim_band_chains] buffer swaps at the band inputs after the repair"
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc           $out_dir/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -verbose              1
  filler_placement $fill_cells
  global_connect
}
check_placement -verbose

# The database is written before extraction, which drops the
# router's patches.
save_stage final

# ------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
set_max_transition $output_slew_limit [all_outputs]
check_constraints
check_supplies
report_stage final

write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out_dir/final.v
