# ============================================================
# grid.tcl : band partition power grid
# ============================================================

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------

# The partition routes to M6, so its supply pins are the M6 straps,
# where the top level joins them from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M1 and M2 rails carry each cell's current along the row to the
# nearest M5 strap. The input stage's registers and clock tree draw
# the densest current along the south edge, and with M5 straps every
# 5.4 um the rails there dropped 0.50% on VSS; every 2.7 um they drop
# about half of that.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# V5 cuts come 34 nm apart, which the kit's 33 nm rule allows. Only
# V6 and above need a wider -cut_pitch, and the top level owns those.
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------

# The SRAMs' supply runs on M4 across their width. M5 straps over
# each macro pick it up and carry it to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
