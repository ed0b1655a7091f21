# ============================================================
# flow.sdc : band partition, flow constraints, scan enable free
# ============================================================

# The scan enable stays free, so that placement and repair see
# the shift paths too. Sign-off holds it at 0 in the functional
# and capture modes.
set sdc_mode flow
source [file join [file dirname [info script]] smw_band.sdc]
