# ============================================================
# scan_swap.tcl : plain flops to scan flops, gates to scan_en
# ============================================================

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en"
}

# ------------------------------------------------------------
# Flops
# ------------------------------------------------------------

# A scan flop takes the place and name of each plain flop. SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx[0-9])_(ASAP7_75t_(?:R|L|SL))$} $master -> kind suffix]} {
    if {[string match DFF* $master]} {
      error "scan: $master of [$inst getName] has no scan twin"
    }
    continue
  }
  set twin [$db findMaster $scan_twin($kind)_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------

# Gates that synthesis inferred have their test enable tied low. In
# shift every gate must pass the clock, so SE goes to scan_en.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    error "scan: test enable of [$inst getName] is neither tied low nor scan_en"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
}

remove_idle_ties

puts "scan: $swapped flops swapped, $retied clock gates on scan_en"
