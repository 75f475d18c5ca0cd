# routing resources in the burst-buffer channels
# Every net of a facing burst-buffer pair runs along its channel to the east mouth, and global route
# overflowed there by one or two tracks in about 40 gcells with the flow's Metal3 adjustment of 0.5. The
# channel holds only 18 rows of cells, so Metal3 keeps more of its tracks there than elsewhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# The flow clears the floorplan variables by now, so the halo of flow/floorplan.py is repeated here.
set halo_x 40.0

foreach pair {u_buf0 u_buf1} {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [regexp "\[./\]${pair}_ant\[01\]\[./\]u_macro\$" [$inst getName]] } {
      lappend boxes [$inst getBBox]
    }
  }
  if { [llength $boxes] != 2 } {
    utl::error FLW 710 "Found [llength $boxes] macros of the pair $pair."
  }
  lassign $boxes lower upper
  if { [$lower yMin] > [$upper yMin] } {
    lassign $boxes upper lower
  }
  set x1 [expr { [$core xMin] / double($dbu) }]
  set y1 [expr { [$lower yMax] / double($dbu) }]
  set x2 [expr { [$lower xMax] / double($dbu) + $halo_x }]
  set y2 [expr { [$upper yMin] / double($dbu) }]
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer Metal3 -adjustment 0.25
  puts [format "Metal3 adjustment 0.25 in the %s channel (%.2f, %.2f) to (%.2f, %.2f)" $pair $x1 $y1 $x2 $y2]
}
