# ==================================================================
# pre_global_route.tcl
# Routing capacity and antenna diodes at the SRAM inputs of the lane
# ==================================================================

source $::env(FULNEK_TECHSETUP)/pre_global_route.tcl
source $::env(FULNEK_FLOW_DIR)/common/sram_diodes.tcl

set halo [ord::microns_to_dbu [lindex $::env(FULNEK_MACRO_HALO) 1]]
puts "Antenna diodes at the SRAM inputs: [fulnek_sram_diodes $halo]"

global_connect
detailed_placement
check_placement -verbose
