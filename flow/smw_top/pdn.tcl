# ============================================================
# pdn.tcl : top power grid from rails to the bump layer
# ============================================================

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------

# Rails and the M5/M6 mesh serve the spine's cells. With M6 straps
# 21.6 um apart, the port buffers' clock leaf buffers between two of
# them dropped 16 mV more than their neighbours, so M6 takes a strap
# pair every 10.8 um although it carries half of the spine's buses.
# The rails still dropped 22 mV along a row of 40 clock buffers of the
# rec1 port buffer between two M5 straps, so M5 takes a pair every
# 5.4 um.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.500
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.800 -offset 2.000

# M7 to M9 run over the partitions too. M9 straps lie 2.5 and 7.5 um to
# either side of each bump column, VSS first, so that every bump covers
# two straps of its own net. The pin placement reads the M7 numbers
# from this line to keep the crossing pins off the straps, so they
# stay plain numbers.
lassign $bump_origin bump_x bump_y
set m9_offset [expr {fmod($bump_x - 2.5, 10.0)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.456 -pitch 10.000 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.400 -pitch 10.000 -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 3.400 -pitch 10.000 -offset $m9_offset

# Cut pitches keep the stacked vias within the kit's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------
# Partitions
# ------------------------------------------------------------

# The partitions' grids end in M6 pins, which the top's M7 straps meet.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Bumps feed the grid, so the supplies get no pins of their own.
pdngen -dont_add_pins
