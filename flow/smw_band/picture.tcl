# ============================================================
# picture.tcl : layout picture of the band partition
# ============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir asap7.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# The M5 and M6 supply straps would cover the cells and signal wires.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
