# ============================================================
# pnr_hooks.tcl : layout steps beyond OpenROAD's own commands
# ============================================================

# Repair effort
proc hook_repair_effort {effort} {
  set_effort $effort
}

# Clock tree balance after the build
proc hook_balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew -judge_by worst_slack
}
