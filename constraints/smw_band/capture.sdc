# ============================================================
# capture.sdc : band partition, at-speed scan capture mode
# ============================================================

set sdc_mode capture
source [file join [file dirname [info script]] smw_band.sdc]
