# ============================================================
# picture.tcl : layout picture of a top DEF
# ============================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. asap7.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# Supply wires would hide everything below them, and single cells
# vanish at this scale, so the spine shows its placement density.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
