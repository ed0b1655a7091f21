# ============================================================
# flow.sdc : top level, flow constraints, scan controls free
# ============================================================

# Scan enable and test mode stay free, so that placement and
# repair see the shift paths and the reset bypass too. Sign-off's
# modes then hold them by case analysis.
set sdc_mode flow
source [file join [file dirname [info script]] smw_top.sdc]
