# ============================================================
# cts.tcl : band partition clock tree and timing repair
# ============================================================

source $::env(FLOW_DIR)/smw_band/session.tcl
source $::env(FLOW_DIR)/spares.tcl
set out_dir $::env(STAGE_OUT)
set sdc     $::env(STAGE_SDC)

load_corners {slow fast}
read_db $out_dir/placed.odb
read_constraints $sdc
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer

set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# ------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own.
# Their pins are taken off and hung ahead of the register tree later.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "clock: [$inst getName] is not clocked from the clk port"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------

# Synthesis maps every gate to the RVT cell. Beside the LVT buffers
# of the tree, a branch with two gates then scales otherwise between
# corners than one with a single gate, and the port registers move
# away from the mean at the fast corner. The LVT twin keeps every
# clock path in one flavour.
set gate_swaps 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] eq [lindex $clock_gate_swap 0]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_gate_swap 1]]
    incr gate_swaps
  }
}
puts "clock: $gate_swaps clock gates now [lindex $clock_gate_swap 1]"

# ------------------------------------------------------------
# Register tree
# ------------------------------------------------------------

clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_skew  $clock_max_skew
detailed_placement

# ------------------------------------------------------------
# Clock entry
# ------------------------------------------------------------

# The tree's root sits near the middle of the core, 60 um from the
# clock pin. Driven from the port, that wire gave the root an input
# slew of 90 ps at the fast corner, so a buffer at the pin drives it.
set clock_pin_box [[$block findBTerm clk] getBBox]
set entry_x [ord::dbu_to_microns [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]]
set entry_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 0.5}]
insert_buffer -buffer_cell $clock_entry_buffer -net [get_nets [$clock_net getName]] \
  -location [list $entry_x $entry_y] -buffer_name clock_entry -net_name clock_entry

# ------------------------------------------------------------
# SRAM tap
# ------------------------------------------------------------

# Each SRAM gets a buffer beside its clock pin, and one driver at the
# middle of the eight pins feeds them. A buffer of their own at the
# clock pin drives that, so that the long wire to the SRAM columns
# loads neither the port nor the register tree. The SRAMs then lead
# the registers, which eases their 50 ps of hold and lends the read
# path time that the address path can spare.
set leaf_inputs {}
set sram_pins   {}
set x_sum 0
set y_sum 0
foreach pin $sram_clock_pins {
  $pin connect $clock_net
  lassign [$pin getAvgXY] found x y
  incr x_sum $x
  incr y_sum $y
  set name [[$pin getInst] getName]/clk
  lappend sram_pins $name
  set leaf [insert_buffer -buffer_cell $sram_clock_leaf -load_pins [get_pins $name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_leaf -net_name sram_clock_leaf]
  lappend leaf_inputs [get_full_name $leaf]/A
}
set tap_x [ord::dbu_to_microns [expr {$x_sum / [llength $sram_clock_pins]}]]
set tap_y [ord::dbu_to_microns [expr {$y_sum / [llength $sram_clock_pins]}]]
set driver [insert_buffer -buffer_cell $sram_clock_driver -load_pins [get_pins $leaf_inputs] \
  -location [list $tap_x $tap_y] -buffer_name sram_clock_driver -net_name sram_clock]
insert_buffer -buffer_cell $sram_clock_driver -load_pins [get_pins [get_full_name $driver]/A] \
  -location [list $entry_x $entry_y] -buffer_name sram_clock_entry -net_name sram_clock_entry
detailed_placement

# ------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------

# The constraints are read after the estimate, so that the register
# taken as the mean arrival is chosen with the tree's wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc
set_propagated_clock [all_clocks]
report_stage cts_before_repair

# The lead must stay within what the address and read paths can
# give, at the slow corner.
set latest 0
foreach name $sram_pins {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $name]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock: no rising arrival at $name"
  }
  set latest [expr {max($latest, $late)}]
}
set lead [expr {[mean_clock_arrival clk slow] - $latest}]
puts [format "clock: the SRAMs lead the registers by %.1f ps at the slow corner" $lead]
if {$lead < [lindex $sram_clock_lead 0] || $lead > [lindex $sram_clock_lead 1]} {
  error "clock: SRAM lead of [format %.1f $lead] ps lies outside $sram_clock_lead ps"
}

# ------------------------------------------------------------
# Band input registers
# ------------------------------------------------------------

# A band input may arrive between 20 and 800 ps after the mean clock
# arrival, and the clock's early and late spread takes about 45 ps of
# that window at the slow corner and 35 at the fast one. The RVT scan
# flop needs 32 ps of setup at the slow corner, which leaves too
# little for the hold delay. Its SLVT twin needs 13 and keeps the
# footprint.
set band_data_pins [get_fanout -from [get_ports {band_valid band_data[*]}] -endpoints_only -flat]
foreach pin $band_data_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] getName] ne [lindex $band_input_flop 0]} {
    error "clock: [$inst getName] is no [lindex $band_input_flop 0]"
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $band_input_flop 1]]
}
puts "clock: [llength $band_data_pins] band input registers now [lindex $band_input_flop 1]"

# The repair's hold cells are RVT buffers, whose delay grows about
# 2.4 times from the fast corner to the slow one, so at the band
# inputs they use up the setup slack before hold is met. The LVT and
# SLVT flavours of the same buffer grow about 2.0 times. Each band
# input gets the shortest chain that reaches the hold target, and in
# it the fewest buffers swapped from SLVT to slower flavours. Buffers
# and flops are then held, so that later repair neither removes nor
# resizes them, and global route and the timing ECO trim each chain
# with the same swaps.
proc swap_flavour {inst cell} {
  $inst swapMaster [[ord::get_db] findMaster $cell]
}

proc flavour_rank {inst} {
  lsearch -exact $::band_hold_buffers [[$inst getMaster] getName]
}

proc slow_chain {pin chain} {
  foreach cell [lrange $::band_hold_buffers 1 end] {
    set rank [lsearch -exact $::band_hold_buffers $cell]
    foreach inst $chain {
      if {[flavour_rank $inst] < $rank} {
        swap_flavour $inst $cell
        if {[get_property $pin slack_min] >= $::band_hold_target} {
          return 1
        }
      }
    }
  }
  return 0
}

set band_hold_count 0
foreach pin $band_data_pins {
  set chain {}
  while {[get_property $pin slack_min] < $band_hold_target} {
    if {[slow_chain $pin $chain] || [llength $chain] == $band_hold_cells} {
      break
    }
    foreach inst $chain {
      swap_flavour $inst [lindex $band_hold_buffers 0]
    }
    set buffer [insert_buffer -buffer_cell [lindex $band_hold_buffers 0] -load_pins [list $pin] \
      -buffer_name band_hold -net_name band_hold]
    lappend chain [sta::sta_to_db_inst $buffer]
    incr band_hold_count
  }
  foreach inst [concat $chain [list [sta::sta_to_db_inst [$pin instance]]]] {
    $inst setDoNotTouch 1
  }
}
detailed_placement
puts "clock: $band_hold_count hold buffers at the band inputs"

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# The tree builder moves clock gates, so a gate or register that has
# left the reach of every cluster gets a cluster of its own.
if {[add_spares $spare_groups $spare_reach $spare_allowance $spare_mix $spare_tie] > 0} {
  detailed_placement
  lock_spares
}

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# Hold is repaired to zero first and to the margin after. The band
# inputs have too little setup slack for the margin, and a single
# pass that misses the margin there takes back their whole repair.
repair_timing -setup -repair_tns 100
repair_timing -hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------

estimate_parasitics -placement
check_constraints
check_supplies
report_stage cts
report_spares $out_dir/cts/spares.rpt $spare_mix $spare_groups

report_checks -path_delay max -scenes slow -from [get_pins $sram_pins] -format full_clock_expanded \
  -digits 1 > $out_dir/cts/sram_read_path.rpt

save_stage cts
write_verilog -remove_cells [list $tap_cell] $out_dir/cts.v
