# ============================================================
# smw_band.sdc : band partition constraints for every mode
# ============================================================
# Times are in ps and loads in fF. The file that sources this one
# sets sdc_mode to func, shift, capture or flow, and may clear
# sdc_drivers for a timing view.

source /opt/signoff/sdc.tcl

if {![info exists sdc_drivers]} {
  set sdc_drivers 1
}

# ------------------------------------------------------------
# Core clock
# ------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 1000
}

create_clock -name clk -period $clock_period -waveform [list 0 [expr {$clock_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------

# test_mode reaches nothing inside the partition, since the reset
# bypass that it controls sits in the top, so no mode holds it.

if {$sdc_mode in {func capture}} {
  # Scan is off in functional operation and in a capture cycle.
  set_case_analysis 0 [get_ports scan_en]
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

set band_inputs    [get_ports {band_valid band_data[*]}]
set control_inputs [get_ports {rst_n acq_* cmd_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] link_ready}]
set link_outputs   [get_ports {link_valid link_data[*] link_last link_overrun link_gap}]
set cfg_outputs    [get_ports {cfg_rdata[*] cfg_ack}]

set outside [at_mean_arrival clk]

# ------------------------------------------------------------
# Band stream
# ------------------------------------------------------------

# Every band stream reaches the partition's spine edge over at least
# its own height of top-level wire, about 196 um with a repeater,
# which the top holds to 20 ps or more at the fast corner. Without
# that share the clock's early and late spread left the band
# registers no room between hold and setup.
set_input_delay {*}$outside -max 800 $band_inputs
set_input_delay {*}$outside -min 20  $band_inputs

# ------------------------------------------------------------
# Reset, acquisition, commands and configuration
# ------------------------------------------------------------

set_input_delay {*}$outside -max 600 $control_inputs
set_input_delay {*}$outside -min 0   $control_inputs

set_output_delay {*}$outside -max 600 $cfg_outputs
set_output_delay {*}$outside -min 0   $cfg_outputs

# ------------------------------------------------------------
# Link to the top
# ------------------------------------------------------------

set_output_delay {*}$outside -max 600 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

set_input_delay  {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

if {$sdc_mode in {shift flow}} {
  set_input_delay {*}$outside -max 200 [get_ports scan_en]
  set_input_delay {*}$outside -min 0   [get_ports scan_en]
}
