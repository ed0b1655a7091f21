# ============================================================
# settings.tcl : band partition flow settings by stage
# ============================================================

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# The SRAM wrappers of each bank hold bits 255:0 and 511:256.
set sram_low_pattern   *u_low*
set sram_high_pattern  *u_high*
set tap_distance       25
set pin_groups         {rst_n band_ acq_ cmd_ link_ cfg_ test_mode scan_}

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M6
set min_clock_layer    M4
set route_adjustment   0.25

# ------------------------------------------------------------
# Cells
# ------------------------------------------------------------

# The specification allows 25% SLVT; the flow holds it under 20%.
set max_slvt_pct       20

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

set max_chain_flops    600
set sync_first_stage   *first_stage*
set chain_buffer       BUFx2_ASAP7_75t_R

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

set place_density      0.60
set place_seed         1
set output_slew_limit  160
set port_buffer        BUFx2_ASAP7_75t_L

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree runs on
# M5, at 19.
set clock_wire_layer   M5
set clock_gate_swap    {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L}
set clock_entry_buffer BUFx16f_ASAP7_75t_L
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     20
set sram_clock_driver  BUFx12f_ASAP7_75t_L
set sram_clock_leaf    BUFx6f_ASAP7_75t_L
# How far the SRAM clock may lead the registers' mean (ps, slow)
set sram_clock_lead    {40 120}

# ------------------------------------------------------------
# Band inputs
# ------------------------------------------------------------

set band_input_flop    {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL}
# Hold buffers, fastest flavour first
set band_hold_buffers  {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set band_hold_cells    6
set band_hold_target   3
# Later trims: flavours, fastest first, and floors (ps)
set band_trim_flavours {SL L R}
set band_trim_setup    4
set band_trim_hold     2

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------

# The margin covers the 4 to 6 ps by which hold inside a partition
# reads worse in flat timing than alone.
set hold_margin        10
set route_setup_margin 10

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

# The filler placer matches each row's implant, so every flavour of
# cell needs its own fill.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# The kit's cluster (specification, section 12.5): two-input gates
# of both polarities, two inverters, an and-or and an or-and gate, a
# buffer, a clock gate and two scan flops.
set spare_mix [concat $spare_cluster $spare_clocked]

# Units that a fix is most likely to touch get a cluster within the
# first reach (um, Manhattan) of each of their registers and clock
# gates; every other register and clock gate lies within the second.
set spare_groups {
  {u_input*     15}
  {u_aligner*   15}
  {u_pending*   15}
  {u_scheduler* 15}
  {u_assembler* 15}
  {u_ring*      15}
  {u_link*      15}
}
set spare_reach 20
# Legalization moves registers and clusters by a few rows, so sites
# are chosen this much closer (um).
set spare_allowance 1
