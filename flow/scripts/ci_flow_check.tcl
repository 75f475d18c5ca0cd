# Checks on the globally placed design: constraints, macros and supplies
set failures 0
proc fail { message } {
  global failures
  puts "CI-FLOW FAIL: $message"
  incr failures
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_CHECK_DB)
set block [ord::get_db_block]
set sdc_name [file tail $::env(CI_CHECK_SDC)]

# constraints that match nothing
utl::teeStringBegin
read_sdc $::env(CI_CHECK_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if { [regexp {WARNING STA|ERROR STA|not found} $line] } {
    fail "$sdc_name: $line"
  }
}

# ORFS read the same constraints when it loaded each stage
foreach log $::env(CI_CHECK_LOGS) {
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {WARNING STA.*not found|ERROR STA} $line] } {
      fail "[file tail $log]: $line"
    }
  }
  close $handle
}

# unconstrained endpoints, unclocked registers, loops
# check_setup also lists an endpoint whose only bound is a set_max_delay from an unclocked port (the raw
# reset into its synchroniser), so each listed pin is looked up again and kept only if no path reaches it.
set report [file join $::env(LOG_DIR) ci_check_setup_[file rootname $sdc_name].txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
set listed 0
foreach line [split $text "\n"] {
  if { [regexp {^\s+(\S+/\S+)\s*$} $line -> pin_name] } {
    set pins [get_pins -quiet [string map {\[ \\[ \] \\]} $pin_name]]
    set bounded 0
    if { [llength $pins] == 1 } {
      foreach path_end [find_timing_paths -to $pins -path_delay max] {
        if { ![$path_end is_unconstrained] } {
          set bounded 1
        }
      }
    }
    if { $bounded } {
      puts "CI-FLOW note: $sdc_name: $pin_name is bounded only by an exception"
      continue
    }
  }
  if { $line ne "" && ![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line] } {
    if { $listed < 20 } {
      fail "$sdc_name: $line"
    }
    incr listed
  }
}

# ports without a budget; the resets are bounded by set_max_delay instead
set report [file join $::env(LOG_DIR) ci_port_delays_[file rootname $sdc_name].txt]
check_setup -verbose -no_input_delay -no_output_delay > $report
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*(\S+)\s*$} $line -> port] && $port ni {clk axil_clk rst_n axil_rst_n} } {
    fail "$sdc_name: port $port has no delay"
  }
}
close $handle

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED PLACED} } {
    fail "macro $name is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
       [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    fail "macro $name is in [$inst getOrient], not R0 or MX"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if { [llength $macros] != 7 } {
  fail "found [llength $macros] macros, expected 7"
}

# supplies
# Cells that placement added (port buffers) join their supplies only at the final global_connect, and cells
# reach the rails only once legalized, so we connect here without saving and check the grid itself.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      if { $unconnected < 20 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if { [$block findNet $net] == "NULL" } {
    fail "supply net $net does not exist"
  } elseif { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "supply net $net: $message"
  }
}

if { $failures } {
  puts "CI-FLOW FAIL: $failures problems with $sdc_name ($unconnected unconnected supply pins)"
  exit 1
}
puts "CI-FLOW PASS: $sdc_name, [llength $macros] macros, supplies connected"
