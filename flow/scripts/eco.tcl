# Timing ECO on the routed, filled database
# Runs in the flow's environment (make eco), reads eco_in.odb and writes 6_1_fill.odb of the eco variant,
# from which the flow's final report and GDS steps take over.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc

set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# extracted parasitics
# Nets that the repair changes are estimated from placement, the rest keep their extracted values.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_in.spef
read_spef $::env(RESULTS_DIR)/eco_in.spef

# Port budgets count from the mean clock arrival on the extracted tree, and the loads that the
# constraints set are timed right only once the parasitics are read again.
set ::clock_tree_built 1
source $::env(PORTLANDITE_CONSTRAINTS)/portlandite_flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/eco_in.spef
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
remove_fillers
global_route -start_incremental
# Nets that detour round the macro columns carry far more wire than placement estimated, and the flow
# repairs nothing after the tree, so slew and capacitance are mended first.
repair_design -verbose
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.02 -verbose
detailed_placement
check_placement -verbose

# Nets of every instance that was added, removed, moved, resized or rewired lose their wires, so the
# router connects them again. Their other wires stay as they were.
set after [instance_state $block]
set touched [dict create]
dict for {name entry} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $entry } {
    foreach {pin net} [lindex $entry 3] {
      dict set touched $net 1
    }
    if { [dict exists $before $name] } {
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set touched $net 1
      }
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
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rewired
}
puts "ECO: [expr { [dict size $after] - [dict size $before] }] instances added, $rewired nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# route
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
