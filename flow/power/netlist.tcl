# ============================================================
# netlist.tcl : netlist of a layout stage that wrote none
# ============================================================

source $::env(FLOW_DIR)/common.tcl

load_views typical
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PARTITION_LIB)
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decaps have no function and no model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
