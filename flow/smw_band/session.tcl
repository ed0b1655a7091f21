# ============================================================
# session.tcl : two-corner sessions and stage reports
# ============================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/smw_band/settings.tcl

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, in
# one session. The SRAM's typical view serves both.
proc load_corners {corners} {
  global tech_lef cell_lefs sram_lef sram_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
  }
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

proc report_stage {name} {
  global out_dir
  set reports $out_dir/$name
  file mkdir $reports

  report_worst_slack -max -digits 3 >  $reports/timing.rpt
  report_tns -max -digits 3         >> $reports/timing.rpt
  report_worst_slack -min -digits 3 >> $reports/timing.rpt
  report_tns -min -digits 3         >> $reports/timing.rpt

  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/setup_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/hold_paths.rpt
  report_clock_skew -scenes slow -digits 1 > $reports/clock_skew.rpt
  report_clock_skew -scenes fast -digits 1 >> $reports/clock_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
  write_figures $reports/figures.rpt
}
