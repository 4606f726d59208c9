# ==================================================================
# pdn.tcl
# Top power grid joined to the lanes' TopMetal1 pins
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set margin $::env(FULNEK_EDGE_MARGIN)

# Standard-cell grid: Metal1 rails, TopMetal1 straps outside the lanes,
# TopMetal2 straps over the whole die as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6 \
  -extend_to_boundary

# The regular straps miss the east margin, whose rows beside lane 3
# get a pair of their own
set east_offset [expr { $width - $margin / 2 - 3.2 }]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 \
  -offset $east_offset -number_of_straps 1 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Masters by kind: hardened lanes and SRAMs
set lane_masters {}
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  if { [string match RM_IHPSG13* [$master getName]] } {
    lappend sram_masters [$master getName]
  } else {
    lappend lane_masters [$master getName]
  }
}

# Lanes: TopMetal2 straps joined to their TopMetal1 pins, nothing added
define_pdn_grid -name lane -voltage_domains CORE -macro -cells [lsort -unique $lane_masters] \
  -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
