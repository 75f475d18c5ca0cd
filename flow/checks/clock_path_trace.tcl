# Late clock path to one register at the slow corner, with the flow's extraction of the routed database
# Run as: openroad -exit flow/checks/clock_path_trace.tcl with ODB, LIBS, SDC, REGISTER and OUT (a folder)
# in the environment. Writes OUT/clock_path.rpt and OUT/slow.spef for clock_path_nets.py.

read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source [file dirname [info script]]/../scripts/parasitics.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# extraction, scaled to the slow corner as in the insertion check
file mkdir $::env(OUT)
if { ![file exists $::env(OUT)/slow.spef] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUT)/nominal.spef
  exec sed -e {s/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/} $::env(OUT)/nominal.spef > $::env(OUT)/slow.spef
  file delete $::env(OUT)/nominal.spef
}
read_spef $::env(OUT)/slow.spef

set register [get_cells $::env(REGISTER)]
if { [llength $register] != 1 } {
  error "clock path trace: register $::env(REGISTER) not found"
}
set clock_pin [get_pins -of_objects $register -filter "is_clock"]
report_checks -path_delay min -to [get_pins -of_objects $register -filter "direction==input && !is_clock"] \
  -format full_clock_expanded -fields {cap slew fanout input_pin net} -digits 4 \
  > $::env(OUT)/clock_path.rpt
puts "arrival [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]"
