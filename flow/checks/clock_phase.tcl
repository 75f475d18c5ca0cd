# Phase window of axil_clk against clk at the pins, from the paths between the two clocks at one corner
# Run as: openroad -exit flow/checks/clock_phase.tcl with ODB, LIBS, SDC, SPEF and CORNER in the
# environment. Exits 1 when a direction has no setup or hold path.

read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

puts "corner $::env(CORNER)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# worst register-to-register path of each direction and check
# Port paths are left out, since their outside delays count from one clock whatever the phase.
set failures 0
foreach {from to} {clk axil_clk axil_clk clk} {
    set launch [all_registers -clock $from]
    set capture [all_registers -clock $to]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from $launch -to $capture -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL no $check path from $from to $to"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack($from,$to,$check) [get_property $path slack]
        puts [format "%-5s %-8s to %-8s slack %7.3f ns  %s to %s" $check $from $to $slack($from,$to,$check) \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -from $launch -to $capture -path_delay $delay -digits 3
    }
}
if {$failures > 0} {
    puts "clock phase: FAIL"
    exit 1
}

# window
# A later axil_clk gives the paths into it more setup and less hold, and the paths out of it the reverse.
set lag [expr {min($slack(axil_clk,clk,setup), $slack(clk,axil_clk,hold))}]
set lead [expr {min($slack(clk,axil_clk,setup), $slack(axil_clk,clk,hold))}]
puts [format "clock phase %s: axil_clk may lag clk by %.3f ns and lead it by %.3f ns at the pins" \
    $::env(CORNER) $lag $lead]
if {$lag < 0 || $lead < 0} {
    puts "clock phase: FAIL, the paths between the clocks miss with the edges aligned"
    exit 1
}
puts "clock phase: PASS"
