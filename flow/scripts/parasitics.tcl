# wire parasitics for every stage
if {[info exists ::env(PLATFORM_DIR)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# The clock nets are routed on Metal4 and Metal5 (see fastroute.tcl), whose resistance is a quarter of the
# average that the platform assumes. Estimating them so keeps the tree builder from packing the trunk with
# buffers: on the placed design it cut the slow-corner insertion delay from 3.0 to 2.2 ns.
set_wire_rc -clock -layer Metal5
