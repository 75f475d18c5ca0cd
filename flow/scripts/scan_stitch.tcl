# Scan chains stitched by placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7
set band [expr { 30 * $dbu }]
set sync_pattern $::env(SCAN_SYNC_PATTERN)

proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

# clock port behind a net, through buffers, inverters and clock gates
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    lassign [net_driver $net] kind driver
    if { $kind == "port" } {
      return $driver
    }
    if { $kind != "inst" } {
      return {}
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm getIoType] == "INPUT" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
        lappend inputs $iterm
      }
    }
    set clock_input [$driver findITerm CLK]
    if { $clock_input != "NULL" && [regexp {gcp} [[$driver getMaster] getName]] } {
      set net [$clock_input getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return {}
    }
    if { $net == "NULL" } {
      return {}
    }
  }
  return {}
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc hierarchy { name } {
  regsub {[./][^./]*$} $name {} parent
  return $parent
}

# flops and their domains
set flops {}
dict set domain_flops clk {}
dict set domain_flops axil_clk {}
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]] } {
    continue
  }
  if { [$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED" } {
    utl::error FLW 731 "[$inst getName] is not placed, so the chains cannot be ordered."
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr { $clock_net == "NULL" ? {} : [clock_port $clock_net] }]
  if { ![dict exists $domain_flops $port] } {
    utl::error FLW 732 "[$inst getName] is clocked from '$port', neither clk nor axil_clk."
  }
  dict lappend domain_flops $port $inst
  lappend flops $inst
}

# synchronizer first stages and the second stage each one feeds
# A first stage is always followed by its own second stage, so no chain ends on
# it and its output reaches no other flop.
set second_of {}
set is_second {}
foreach inst $flops {
  set parent [hierarchy [$inst getName]]
  if { ![regexp -nocase -- $sync_pattern [lindex [split $parent {./}] end]] } {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  lassign [expr { $d_net == "NULL" ? {} : [net_driver $d_net] }] kind driver
  if { $kind == "inst" && [hierarchy [$driver getName]] eq $parent
       && [regexp {^sg13g2_sdfrbpq?_} [[$driver getMaster] getName]] } {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  set next {}
  if { $q_net != "NULL" } {
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "D" && [hierarchy [$load getName]] eq $parent } {
        set next $load
      }
    }
  }
  if { $next == {} } {
    utl::error FLW 733 "Synchronizer stage [$inst getName] feeds no second stage."
  }
  dict set second_of $inst $next
  dict set is_second $next 1
}

# units of one flop, or a first stage with its second
proc units_of { insts second_of is_second } {
  set units {}
  foreach inst $insts {
    if { [dict exists $is_second $inst] } {
      continue
    }
    if { [dict exists $second_of $inst] } {
      lappend units [list $inst [dict get $second_of $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Serpentine over bands of a region, north to south when down is 1
proc serpentine { units band down } {
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set row [expr { $down ? -($y / $band) : ($y / $band) }]
    set sweep [expr { ($row % 2 == 0) ? $x : -$x }]
    lappend keyed [list $row $sweep $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# One chain down the west half of a slab and back up the east half, so that
# both ends lie near the north pins
proc chain_order { units band } {
  set by_x [lsort -integer -index 1 [lmap unit $units { list $unit [lindex [centre [lindex $unit 0]] 0] }]]
  set half [expr { [llength $by_x] / 2 }]
  set west [lmap item [lrange $by_x 0 [expr { $half - 1 }]] { lindex $item 0 }]
  set east [lmap item [lrange $by_x $half end] { lindex $item 0 }]
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

# Chains 0 to 6 take the clk flops in slabs of equal count, west to east, and
# chain 7 the axil_clk flops. No lockup latch is allowed between the domains.
set clk_units [units_of [dict get $domain_flops clk] $second_of $is_second]
set total [llength [dict get $domain_flops clk]]
set by_x [lsort -integer -index 1 [lmap unit $clk_units { list $unit [lindex [centre [lindex $unit 0]] 0] }]]
set slabs {}
set slab {}
set count 0
set index 1
foreach item $by_x {
  set unit [lindex $item 0]
  lappend slab $unit
  incr count [llength $unit]
  if { $index < $clk_chains && $count >= round($index * $total / double($clk_chains)) } {
    lappend slabs $slab
    set slab {}
    incr index
  }
}
lappend slabs $slab

# The last flop must not drive a port as well, or scan_out would share its net.
proc drives_port { inst } {
  set net [[$inst findITerm Q] getNet]
  return [expr { $net != "NULL" && [llength [$net getBTerms]] > 0 }]
}

proc close_chain { units } {
  for { set index [expr { [llength $units] - 1 }] } { $index >= 0 } { incr index -1 } {
    set unit [lindex $units $index]
    if { ![drives_port [lindex $unit end]] } {
      return [concat {*}[lreplace $units $index $index] $unit]
    }
  }
  utl::error FLW 737 "Every flop of a chain drives a port."
}

set chains {}
foreach slab $slabs {
  lappend chains [list clk [close_chain [chain_order $slab $band]]]
}
set axil_units [units_of [dict get $domain_flops axil_clk] $second_of $is_second]
lappend chains [list axil_clk [close_chain [chain_order $axil_units $band]]]

# connect scan_in, SCD to Q along the chain, and the last Q to scan_out
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 734 "The design has no port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  lassign $chain clock insts
  if { [llength $insts] == 0 } {
    utl::error FLW 735 "Chain $index has no flops."
  }
  set net [port_net $block "scan_in\[$index\]"]
  foreach inst $insts {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }

  # The RTL ties scan_out low, and the tie cell goes once nothing else uses it.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  incr index
}

# chain order for the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "\{\"chains\": \["
set index 0
foreach chain $chains {
  lassign $chain clock insts
  set names [lmap inst $insts { format {"%s"} [string map {\\ {}} [$inst getName]] }]
  set comma [expr { $index < [llength $chains] - 1 ? "," : "" }]
  puts $file "  \{\"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"clock\": \"$clock\","
  puts $file "   \"length\": [llength $insts], \"flops\": \[[join $names {, }]\]\}$comma"
  puts "Scan chain $index: $clock, [llength $insts] flops"
  incr index
}
puts $file "\]\}"
close $file
