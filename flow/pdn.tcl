# Power grid

source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]

# connect cells, macros and pads to the core supplies
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VDD} -pin_pattern {^vdd$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
add_global_connection -net {VSS} -pin_pattern {^vss$}
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# find the twelve core supply pads
set power_pads {}
set ground_pads {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { lappend power_pads [$inst getName] }
    sg13g2_IOPadVss { lappend ground_pads [$inst getName] }
  }
}
puts "pdn: core ring fed by [llength $power_pads] VDD and [llength $ground_pads] VSS pads"

# Core ring on TopMetal1 and TopMetal2, joined to the supply pads alone.
# Lines wider than 5 um stand 5 um apart (TM2.bR), the ring included.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
  -core_offsets {4.5} -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2} \
  -power_pads $power_pads -ground_pads $ground_pads

# rails along the rows
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring

# vertical straps on TopMetal1 and horizontal power-only straps on TopMetal2
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {6.0} -pitch {80.0} -spacing {34.0} -offset {20.0} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {10.0} -pitch {100.0} -spacing {40.0} -offset {25.0} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# Metal5 grid over every SRAM, across its VDD!, VDDARRAY! and VSS! pins
define_pdn_grid -name {sram} -macro -cells {RM_IHPSG13_*} -grid_over_boundary -voltage_domains {CORE} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {10.0} -spacing {3.0} -offset {4.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
