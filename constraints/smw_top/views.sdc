# ============================================================
# views.sdc : top level, for its timing views
# ============================================================

# The timing views take no driving cell. Written into a view, the
# clock ports' driver adds its delay to every arc, and a driver
# named from the slow library makes the fast view slow. The scan
# controls stay free, as in the flow, so that the views hold the
# shift and reset bypass arcs too.
set sdc_mode    flow
set sdc_drivers 0
source [file join [file dirname [info script]] smw_top.sdc]
