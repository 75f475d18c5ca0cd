# Pin regions from the placed macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set core_bottom [expr { [[$block getCoreArea] yMin] / double($dbu) }]

proc macro_box { pattern } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]] } {
      set box [$inst getBBox]
      return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
  utl::error FLW 711 "No macro matches $pattern."
}

proc ports_like { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set buf0_ant0 [macro_box {u_buf0_ant0[./]u_macro$}]
set buf1_ant1 [macro_box {u_buf1_ant1[./]u_macro$}]
set buf0_ant1 [macro_box {u_buf0_ant1[./]u_macro$}]
set taps_ant0 [macro_box {u_taps_ant0[./]u_macro$}]
set taps_ant1 [macro_box {u_taps_ant1[./]u_macro$}]

# west, from the lower channel mouth to the upper one
set smp_low [lindex $buf0_ant0 3]
set smp_high [lindex $buf1_ant1 1]
set west [ports_like smp_*]
set_io_pin_constraint -pin_names $west -region left:$smp_low-$smp_high

# east, requests and answers at the tap-history channel mouth
set tap_low [lindex $taps_ant0 3]
set tap_high [lindex $taps_ant1 1]
set east_taps [concat [ports_like treq_*] [ports_like tap_*]]
set_io_pin_constraint -pin_names $east_taps -region right:$tap_low-$tap_high

# east, derotated stream south of the tap-history column
set drt_high [lindex $taps_ant0 1]
set east_drt [ports_like drt_*]
set_io_pin_constraint -pin_names $east_drt -region right:$core_bottom-$drt_high

# north, clocks and resets above the spine, the rest in the centre third
set spine [expr { ([lindex $buf0_ant1 2] + [lindex $taps_ant0 0]) / 2.0 }]
set clocks {clk axil_clk rst_n axil_rst_n}
set_io_pin_constraint -pin_names $clocks -region top:[expr { $spine - 15.0 }]-[expr { $spine + 15.0 }]

set north_low [expr { $die_width / 3.0 }]
set north_high [expr { 2.0 * $die_width / 3.0 }]
set north [concat [ports_like s_axil_*] irq scan_en test_mode [ports_like scan_in*] [ports_like scan_out*]]
set_io_pin_constraint -pin_names $north -region top:$north_low-$north_high

set sorted [lsort [concat $west $east_taps $east_drt $clocks $north]]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -sorted $sorted [$bterm getName]] < 0 } {
    utl::error FLW 712 "Port [$bterm getName] has no pin region."
  }
}
