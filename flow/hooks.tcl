# ============================================================
# hooks.tcl : optional steps of the layout tool
# ============================================================

# Steps that the layout tool adds to OpenROAD's commands come from the
# file named by PNR_HOOKS. Without it they are left out, with a note
# in the log, and the flow runs on OpenROAD's commands alone.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name args} {
  if {[llength [info commands hook_$name]] == 0} {
    puts "hook: $name is not available, step left out"
    return
  }
  hook_$name {*}$args
}
