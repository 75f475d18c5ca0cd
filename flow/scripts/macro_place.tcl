# Macro placement from the slots that flow/floorplan.py computed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# every block master must be claimed by exactly one slot
set placed {}
foreach {wrapper master orient x y} $::env(MACRO_SLOTS) {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 701 "Slot $wrapper matches [llength $found] instances of $master."
  }
  set inst [lindex $found 0]

  # lower-left corner on the manufacturing grid
  set x_dbu [expr { round($x * $dbu / $grid) * $grid }]
  set y_dbu [expr { round($y * $dbu / $grid) * $grid }]
  $inst setOrient $orient
  $inst setLocation [expr { int($x_dbu) }] [expr { int($y_dbu) }]
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "Placed %-40s %s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0 } {
    utl::error FLW 702 "Macro [$inst getName] has no slot."
  }
}

# Rows are cut under the halos as well as the macros. The global placer then
# keeps cells out of the halos, where a blockage alone would leave the legalizer
# to move them by up to 40 um.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Hard placement blockages over the pockets above and below the west column (flow/floorplan.py says why).
# The global placer, the resizer and the detailed placer all keep cells out of a hard blockage.
if { [info exists ::env(PLACE_BLOCKAGES)] } {
  set boxes $::env(PLACE_BLOCKAGES)
  if { [llength $boxes] % 4 != 0 } {
    utl::error FLW 703 "PLACE_BLOCKAGES holds [llength $boxes] numbers, not a multiple of four."
  }
  foreach {x1 y1 x2 y2} $boxes {
    set box {}
    foreach v [list $x1 $y1 $x2 $y2] {
      lappend box [expr { int(round($v * $dbu / $grid) * $grid) }]
    }
    set blockage [odb::dbBlockage_create $block {*}$box]
    puts [format "Placement blockage (%.3f, %.3f) to (%.3f, %.3f)" $x1 $y1 $x2 $y2]
  }
}
