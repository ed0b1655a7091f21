# ============================================================
# smw_top.sdc : top-level constraints for every mode
# ============================================================
# Times are in ps and loads in fF. The file that sources this one
# sets sdc_mode to func, shift, capture or flow, and may clear
# sdc_drivers for a timing view.

source /opt/signoff/sdc.tcl

if {![info exists sdc_drivers]} {
  set sdc_drivers 1
}

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set core_period     10000
  set register_period 10000
} else {
  set core_period     1000
  set register_period 2000
}

create_clock -name clk     -period $core_period     -waveform [list 0 [expr {$core_period / 2}]]     [get_ports clk]
create_clock -name reg_clk -period $register_period -waveform [list 0 [expr {$register_period / 2}]] [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # Scan is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # The resets pass through their synchronizers in functional operation.
  set_case_analysis 0 [get_ports test_mode]
}

if {$sdc_mode eq "capture"} {
  # A capture cycle takes functional data, with scan off.
  set_case_analysis 0 [get_ports scan_en]
  # The tester holds test mode on for the whole pattern, which
  # bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
}

if {$sdc_mode eq "shift"} {
  # The tester holds test mode on for the whole pattern. The scan
  # enable stays free, so that its own paths are timed here.
  set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------

if {$sdc_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM ships only a typical view, so it takes twice the
# derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------
# Port groups
# ------------------------------------------------------------

set band_inputs    [get_ports {band*_valid band*_data[*]}]
set trigger_inputs [get_ports {trig_valid[*] trig_pos[*] ts_load ts_value[*]}]
set record_outputs [get_ports {rec*_valid rec*_data[*] rec*_last rec*_header rec*_status[*]}]
set record_readies [get_ports {rec*_ready}]
set axi_inputs     [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs    [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]

set core_side     [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------

# Both resets are asynchronous at the pins and meet a two-flop
# synchronizer first. Each is bounded to one period of its clock
# and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked on the asynchronous core reset.
set_false_path -hold -from [get_ports rst_n]
# The register reset is bounded to one reg_clk period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Hold is not checked on the asynchronous register reset.
set_false_path -hold -from [get_ports reg_rst_n]

# ------------------------------------------------------------
# Band streams
# ------------------------------------------------------------

set_input_delay {*}$core_side -max 400 $band_inputs
set_input_delay {*}$core_side -min 0   $band_inputs

# ------------------------------------------------------------
# Triggers and timestamp
# ------------------------------------------------------------

set_input_delay {*}$core_side -max 500 $trigger_inputs
set_input_delay {*}$core_side -min 0   $trigger_inputs

# ------------------------------------------------------------
# Record ports
# ------------------------------------------------------------

set_output_delay {*}$core_side -max 550 $record_outputs
set_output_delay {*}$core_side -min 0   $record_outputs

set_input_delay {*}$core_side -max 550 $record_readies
set_input_delay {*}$core_side -min 0   $record_readies

# ------------------------------------------------------------
# AXI4-Lite and interrupt
# ------------------------------------------------------------

set_input_delay {*}$register_side -max 900 $axi_inputs
set_input_delay {*}$register_side -min 0   $axi_inputs

set_output_delay {*}$register_side -max 900 $axi_outputs
set_output_delay {*}$register_side -min 0   $axi_outputs

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

# Each chain's ports follow the clock of its flops. Before the chains
# are stitched the top's own ports reach nothing and stay on clk.
proc chain_clock {pins} {
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
      foreach clock [get_property $clock_pin clocks] {
        if {[get_name $clock] eq "reg_clk"} {
          return reg_clk
        }
      }
    }
  }
  return clk
}

set core_scan_in      {}
set core_scan_out     {}
set register_scan_in  {}
set register_scan_out {}
# The flow's stages keep every chain on clk, where they time its hold.
foreach port [get_ports {scan_in[*]}] {
  if {$sdc_mode ne "flow" && [chain_clock [get_fanout -from $port -endpoints_only -flat]] eq "reg_clk"} {
    lappend register_scan_in $port
  } else {
    lappend core_scan_in $port
  }
}
foreach port [get_ports {scan_out[*]}] {
  if {$sdc_mode ne "flow" && [chain_clock [get_fanin -to $port -startpoints_only -flat]] eq "reg_clk"} {
    lappend register_scan_out $port
  } else {
    lappend core_scan_out $port
  }
}

set_input_delay  {*}$core_side -max 200 $core_scan_in
set_input_delay  {*}$core_side -min 0   $core_scan_in
set_output_delay {*}$core_side -max 200 $core_scan_out
set_output_delay {*}$core_side -min 0   $core_scan_out
if {[llength $register_scan_in] > 0} {
  set_input_delay  {*}$register_side -max 200 $register_scan_in
  set_input_delay  {*}$register_side -min 0   $register_scan_in
}
if {[llength $register_scan_out] > 0} {
  set_output_delay {*}$register_side -max 200 $register_scan_out
  set_output_delay {*}$register_side -min 0   $register_scan_out
}

if {$sdc_mode in {func capture}} {
  # With scan_en held low no register takes scan data, which the
  # equivalence proof with scan_en at 0 shows, yet the scan flops' SI
  # checks and the partitions' views still time the chains through the
  # top at the core period.
  set_false_path -from [get_ports {scan_in[*]}]
  # The chains' last flops reach these ports only as scan data.
  set_false_path -to [get_ports {scan_out[*]}]
}

if {$sdc_mode in {shift flow}} {
  set_input_delay {*}$core_side -max 200 [get_ports scan_en]
  set_input_delay {*}$core_side -min 0   [get_ports scan_en]
}

if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_side -max 200 [get_ports test_mode]
  set_input_delay {*}$core_side -min 0   [get_ports test_mode]
}
