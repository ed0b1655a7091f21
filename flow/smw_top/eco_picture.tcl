# ============================================================
# eco_picture.tcl : changed nets of a top DEF highlighted
# ============================================================

# Highlighting needs the viewer's own session, which stays open after
# its script unless told to exit, so every error ends it too.
set flow_dir [file dirname [file normalize [info script]]]

proc draw {} {
  global flow_dir
  source [file join $flow_dir .. asap7.tcl]

  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $::env(PARTITION_LEF)
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]

  # ------------------------------------------------------------
  # Changed nets and the area that holds them
  # ------------------------------------------------------------

  # The nets report lists one net a line below its header.
  set file [open $::env(PICTURE_NETS)]
  set names {}
  foreach line [lrange [split [read $file] \n] 1 end] {
    if {[llength $line] >= 2} {
      lappend names [lindex $line 0]
    }
  }
  close $file
  if {[llength $names] == 0} {
    error "picture: no nets in $::env(PICTURE_NETS)"
  }

  set xs {}
  set ys {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "picture: no net $name in the DEF"
    }
    select -type Net -name $name -highlight 0
    # Branches of a tree reach far beyond the change, so only nets of
    # up to three pins set the area.
    if {[llength [$net getITerms]] > 3} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }

  # A margin of 10 um about the nets' cells
  set margin [ord::microns_to_dbu 10]
  set area [list \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]

  save_image -area $area -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Reset false} \
    $::env(PICTURE_PNG)
}

if {[catch draw message]} {
  puts stderr "picture: $message"
  exit 1
}
exit 0
