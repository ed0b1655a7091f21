# ============================================================
# func.sdc : band partition, functional mode
# ============================================================

set sdc_mode func
source [file join [file dirname [info script]] smw_band.sdc]
