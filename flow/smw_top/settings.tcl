# ============================================================
# settings.tcl : top flow settings by stage
# ============================================================

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

# M8 and M9 carry only power.
set min_routing_layer  M2
set max_routing_layer  M7

# ------------------------------------------------------------
# Cells
# ------------------------------------------------------------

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

# The spine's rows are about an eighth full, so a moderate density
# keeps each unit near the pins that it serves.
set place_density      0.60
set place_seed         1
set pin_buffer         BUFx2_ASAP7_75t_L

# Higher effort adds to setup repair and places again on new logic,
# which the few long paths across the spine need.
set repair_effort      high

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# The partition's cluster with an exclusive-or and a stronger buffer
# (specification, section 12.5), within 40 um of every register and
# clock gate of the spine, and closer to the units that a fix is most
# likely to touch.
set spare_mix [concat $spare_cluster {
  {xor2  XOR2x1_ASAP7_75t_R}
  {buf4  BUFx4_ASAP7_75t_R}
} $spare_clocked]
set spare_groups {
  {u_root_gates*   20}
  {u_stitcher*     20}
  {u_read_issuer*  25}
  {u_reg_bridge*   25}
  {u_trigger_in*   25}
  {u_port_buffer*  30}
}
set spare_reach 40
# Sites near the partitions' pin edges move 3 um clear of them, so
# sites are chosen this much closer (um).
set spare_allowance 5

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The trunks run on
# M5, at 19.
set clock_wire_layer   M5
set clock_root_buffer  BUFx16f_ASAP7_75t_L
# BUFx4 leaves in the port buffers' crowded boxes drove their
# detoured nets with up to 250 ps of slew after global routing, so
# the trees are built of the two larger buffers.
set clock_buffers      {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The builder keeps back about 85 ps for legalizing and routing on a
# tree of this span, so a smaller limit leaves it no room to balance.
set clock_max_skew     100
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_gate_strong  ICGx4_ASAP7_75t_L
# With small, tight leaf clusters hold repair met rec0's ready path,
# which the default clusters left 76 ps short after the tree.
set clock_cluster_size     16
set clock_cluster_diameter 40
set clock_gate_fanout  32
set clock_gate_slew    80

# Sign-off holds each register on a port path within 50 ps of the
# mean arrival of all its clock's registers. The clock ECO after routing
# edits the branches of those further than the aim (ps, slow corner),
# one size or one delay buffer at a time.
set port_skew_aim      15
set port_skew_skip     {clk reg_clk rst_n reg_rst_n test_mode}
set clock_buffer_sizes {BUFx8 BUFx12f BUFx16f}
set clock_gate_sizes   {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# reg_clk may reach its registers this much earlier or later than
# clk reaches its own (ps, slow corner) before its root is delayed.
set register_clock_window 15

# The margin covers the few ps by which hold at the partition pins
# reads worse in flat timing than by the partitions' views.
set hold_margin        10

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

set min_clock_layer    M4
set route_adjustment   0.25
set route_setup_margin 10
# Slew and load are repaired this far (%) inside the library's limits
# at global route and in the round on extracted wires. At 10% the
# detailed route left 55 pins over the limit, most on scan enables.
set eco_slew_margin    30
# Setup slack aimed for in that round. The sign-off extraction read
# the routed top 8 ps slower than the flow's own.
set eco_setup_margin   15

# The filler placer matches each row's implant, so every flavour of
# cell needs its own fill.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
