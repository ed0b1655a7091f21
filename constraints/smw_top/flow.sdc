# ============================================================
# flow.sdc : top level, flow constraints, scan controls free
# ============================================================

# Scan enable and test mode stay free, so that placement and
# repair see the shift paths and the reset bypass too. Sign-off's
# modes then hold them by case analysis.
set sdc_mode flow
source [file join [file dirname [info script]] smw_top.sdc]

# scan_en is held low by case analysis in func and capture, and moves
# only in shift, whose clocks run at ten times the functional period.
# Its setup is therefore left to the shift mode, so that repair does
# not chase the partitions' scan_en setup at 1 GHz. Hold stays timed.
set_false_path -setup -from [get_ports scan_en]
# Scan data moves only in shift too. Its hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]
