# Setup and hold of a database at one corner, with propagated clocks and estimated or extracted wires
# Run as: openroad -exit flow/checks/report_timing.tcl with ODB, LIBS, SDC and optionally SPEF in the
# environment.

read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
source [file dirname [info script]]/../scripts/parasitics.tcl
# port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach clock {clk axil_clk} {
    puts "setup $clock"
    report_checks -path_delay max -group_path_count 1 -path_group $clock -format end
}
report_checks -path_delay max -fields {fanout} -digits 3
report_checks -path_delay min -digits 3
