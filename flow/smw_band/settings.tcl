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
