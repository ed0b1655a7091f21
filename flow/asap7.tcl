# ============================================================
# asap7.tcl : kit files and cell choices
# ============================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------
# Physical views
# ------------------------------------------------------------

set tech_lef    $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs   [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram7_64x256
set sram_lef    $lef_dir/$sram_master.lef
set site        asap7sc7p5t

# ------------------------------------------------------------
# Timing views
# ------------------------------------------------------------

# RVT comes first, so that it sets the units and the flops.
set corner_code(slow)    SS
set corner_code(typical) TT
set corner_code(fast)    FF

proc corner_libs {corner} {
  global lib_dir corner_code
  set code $corner_code($corner)
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $libs
}

# The kit ships one typical view of the SRAM, used at every corner.
set sram_lib $lib_dir/$sram_master.lib

# ------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an
# asynchronous reset, so all three stay out of the netlist.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQN*
}
set clock_gate_cell ICGx1_ASAP7_75t_R
set tap_cell        TAPCELL_ASAP7_75t_R
set tie_high        {TIEHIx1_ASAP7_75t_R H}
set tie_low         {TIELOx1_ASAP7_75t_R L}

# Scan twins, by plain flop
set scan_twin(DFFHQNx1) SDFHx1
set scan_twin(DFFHQNx2) SDFHx2
set scan_twin(DFFHQNx3) SDFHx3
set scan_twin(DFFLQNx1) SDFLx1
set scan_twin(DFFLQNx2) SDFLx2
set scan_twin(DFFLQNx3) SDFLx3

# Spare cluster, all RVT for low leakage, tied low by its own tie cell
set spare_tie     {TIELOx1_ASAP7_75t_R L}
set spare_cluster {
  {nand2 NAND2x1_ASAP7_75t_R}
  {nor2  NOR2x1_ASAP7_75t_R}
  {and2  AND2x2_ASAP7_75t_R}
  {or2   OR2x2_ASAP7_75t_R}
  {inv0  INVx1_ASAP7_75t_R}
  {inv1  INVx1_ASAP7_75t_R}
  {ao21  AO21x1_ASAP7_75t_R}
  {oa21  OA21x2_ASAP7_75t_R}
  {buf   BUFx2_ASAP7_75t_R}
}
set spare_clocked {
  {icg   ICGx1_ASAP7_75t_R}
  {flop0 SDFHx1_ASAP7_75t_R}
  {flop1 SDFHx1_ASAP7_75t_R}
}
