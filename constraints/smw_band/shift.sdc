# ============================================================
# shift.sdc : band partition, scan shift mode
# ============================================================

set sdc_mode shift
source [file join [file dirname [info script]] smw_band.sdc]
