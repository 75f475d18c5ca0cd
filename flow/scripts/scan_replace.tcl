# Scan flip-flops in place of plain ones
# This must run before the power grid is built, because swapping masters on IHP
# crashes once the grid exists.
set block [ord::get_db_block]
set db [ord::get_db]

set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan enable net
set scan_en [$block findBTerm scan_en]
if { $scan_en == "NULL" } {
  utl::error FLW 721 "The design has no scan_en port."
}
set enable_net [$scan_en getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_en connect $enable_net
}

# The twins have two pins more, so swapMaster refuses them: each flop is
# rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [dict exists $twins $name] } {
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $instance_name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
  } elseif { [regexp {^sg13g2_(s?df|dl[hl])} $name] && ![regexp {^sg13g2_sdfrbpq?_[12]$} $name] } {
    utl::error FLW 722 "[$inst getName] ($name) has no scan twin."
  }
}
puts "Scan replace: $swapped flip-flops, SCE on [$enable_net getName]"
