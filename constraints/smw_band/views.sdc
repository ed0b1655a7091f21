# ============================================================
# views.sdc : band partition, for its timing views
# ============================================================

# The timing views take no driving cell. Written into a view, the
# clock port's driver adds its delay to every arc, and a driver
# named from the slow library makes the fast view slow.
set sdc_mode    flow
set sdc_drivers 0
source [file join [file dirname [info script]] smw_band.sdc]
