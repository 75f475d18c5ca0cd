# Second timing ECO, on sign-off's extraction of the first ECO's routed result
# Runs in the flow's environment (make eco2), reads eco2_in.odb, the first ECO's filled database, and
# writes 6_1_fill.odb, from which the flow's final report and GDS steps take over.
#
# The first ECO (eco.tcl) estimates every net that it changes from placement. In run r11 that estimate
# read +0.162 ns of setup slack, and sign-off's extraction of the routed result read -0.089 ns on one
# endpoint, through a buf_2 that the first ECO had inserted and that drives 266 fF at 0.85 ns of slew.
# The same run put one untouched net, fanout13131/X, at 638 fF against 600: before the ECO it read
# 589 fF, and the wires that the ECO routed beside it added coupling. This pass judges the whole design
# on sign-off's wires once more and makes only the changes those misses need: a buf_8 at the driver of
# any pin within 10% of its slew or capacitance limit, and setup and hold repair by sizing, pin swaps and
# cloning, without new buffer trees.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_in.odb eco2_in.sdc

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The fillers go before any parasitics are estimated. Removed after the estimate, they leave the supply
# nets' parasitics marked invalid, and the first insert_buffer stops with EST-0104 (inconsistent
# parasitics state). The first ECO does not meet this, since its repair_design estimates those nets again.
remove_fillers

# constraints and parasitics, as in the first ECO
set ::clock_tree_built 1
source $::env(PORTLANDITE_CONSTRAINTS)/portlandite_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set spef_slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
set spef_fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

# pins within 10% of a limit
# The slow SPEF is read with its capacitance raised by 1/0.9 in the C_UNIT line, so a pin that
# report_check_types puts over its limit there is within 10% of it on sign-off's wires. The slow corner
# is the one where slew and capacitance limits bind.
set spef_margin [file join $::env(RESULTS_DIR) eco2_slow_margin.spef]
exec sed -e {1,40s/^\*C_UNIT 1.12 PF/*C_UNIT 1.2444 PF/} $spef_slow > $spef_margin
if { [catch {exec grep -q -m 1 {^\*C_UNIT 1.2444 PF} $spef_margin}] } {
  error "ECO2: no C_UNIT line of 1.12 PF in $spef_slow"
}
read_spef -corner slow $spef_margin
read_spef -corner fast $spef_fast
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
file delete $spef_margin
set over_pins {}
foreach line [split $violations "\n"] {
  if { [regexp {^(\S+)/(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name pin] } {
    lappend over_pins [list $name $pin]
  }
}
puts "ECO2: [llength $over_pins] pins within 10% of a slew or capacitance limit on sign-off's wires"

# sign-off's wires as they are, for timing
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# placement and pins before the repair
set block [ord::get_db_block]
proc instance_state { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}
set before [instance_state $block]

# repair
# As in the first ECO, changed nets are estimated from placement and the global router stays idle until
# the repair is done (the resizer's routed estimate stops with RSZ-0074 on rebuilt guides).
rename design_is_routed design_is_routed_checked
proc design_is_routed { args } {
  return 0
}

# A buf_8 at the driver, or at the SRAM input pin that is a net's only load, takes the long wire.
set over_nets [dict create]
foreach entry $over_pins {
  lassign $entry name pin
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" || [$inst findITerm $pin] eq "NULL" } {
    error "ECO2: pin $name/$pin of the slew and capacitance report not found"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [expr { [llength [$net getITerms]] - 1 }]
  if { [[[$driver getInst] getMaster] isBlock] } {
    set at $driver
  } elseif { [[$inst getMaster] isBlock] && ![$iterm isOutputSignal] && $loads == 1 } {
    set at $iterm
  } else {
    set at $driver
  }
  if { ![dict exists $over_nets [$net getName]] } {
    dict set over_nets [$net getName] $at
  }
}
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name at} $over_nets {
  set box [$at getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  puts "ECO2: buf_8 on $name at [[$at getInst] getName]/[[$at getMTerm] getName] ($x, $y)"
  set sta_net [sta::find_net $name]
  if { $sta_net eq "" || $sta_net eq "NULL" } {
    set sta_net [sta::find_net [string map {\\ {}} $name]]
  }
  insert_buffer -net $sta_net -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name eco2_drive_$index
  incr index
}
puts "ECO2: $index nets within 10% of a limit given a buf_8"
set drive_buffers [get_cells -quiet eco2_drive_*]
if { [llength $drive_buffers] != $index } {
  error "ECO2: [llength $drive_buffers] of $index drive buffers found"
}
if { $index > 0 } {
  set_dont_touch $drive_buffers
}

# setup and hold by sizing, pin swaps and cloning, with the first ECO's margins
# The drive buffers are held through the setup repair, whose unbuffer move could take them out again.
# They are released for the hold repair: a net whose only load is a held buffer leaves the repair no
# load to delay, and insert_buffer stops with RSZ-3009 (r12's first try, at a scan input fed through
# the buf_8 of turned_value[17]).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence unbuffer,sizeup,swap,clone -verbose
if { $index > 0 } {
  unset_dont_touch $drive_buffers
}
repair_timing -hold -hold_margin 0.05 -verbose
rename design_is_routed {}
rename design_is_routed_checked design_is_routed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# legalize the added and resized cells, every other cell held
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of every instance that was added, removed, moved, resized or rewired lose their wires
set after [instance_state $block]
set touched [dict create]
dict for {name entry} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $entry } {
    set old_entry [expr { [dict exists $before $name] ? [dict get $before $name] : {} }]
    if { $old_entry ne "" && [lrange $old_entry 0 2] eq [lrange $entry 0 2] } {
      set old_pins [lindex $old_entry 3]
      set new_pins [lindex $entry 3]
      foreach {pin net} $new_pins {
        if { ![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net } {
          dict set touched $net 1
        }
      }
      foreach {pin net} $old_pins {
        if { ![dict exists $new_pins $pin] || [dict get $new_pins $pin] ne $net } {
          dict set touched $net 1
        }
      }
      continue
    }
    foreach {pin net} [lindex $entry 3] {
      dict set touched $net 1
    }
    foreach {pin net} [lindex $old_entry 3] {
      dict set touched $net 1
    }
  }
}
dict for {name entry} $before {
  if { ![dict exists $after $name] } {
    foreach {pin net} [lindex $entry 3] {
      dict set touched $net 1
    }
  }
}

set rewired 0
set rewired_file [open $::env(REPORTS_DIR)/eco2_rerouted_nets.txt w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $rewired_file $name
  incr rewired
}
close $rewired_file
puts "ECO2: [expr { [dict size $after] - [dict size $before] }] instances added, $rewired nets to route again"

# non-default rules released only on the nets routed again; the first ECO took the trunk rule off
set released 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [dict exists $touched [$net getName]] } {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "ECO2: non-default rules released on $released nets"

# guides for the stripped nets; nets that keep their wires are left alone
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt -allow_congestion -verbose

# route and antennas, up to three rounds of diodes as in the first ECO
set route_args [list -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
