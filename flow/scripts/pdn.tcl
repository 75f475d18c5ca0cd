# Supply nets
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground

# SRAM supplies, array included
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard-cell grid
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1}
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_boundary
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 runs only over the macros. The rails run parallel to it and drop straight
# to TopMetal1, so stripes elsewhere would take signal tracks and carry nothing.
# At 45.36 um every macro gets four VDD and four VSS crossings of its Metal4 straps.
set srams {}
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  if { [[ord::get_db] findMaster $master] != "NULL" } {
    lappend srams $master
  }
}
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells $srams
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.2} -pitch {45.36} -offset {12.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
