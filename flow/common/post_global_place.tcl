# ==================================================================
# post_global_place.tcl
# Scan chains by location, fixed cells freed, supplies
# ==================================================================

set hook_dir [file dirname [info script]]

source [file join $hook_dir .. dft scan_stitch.tcl]
fulnek_scan_stitch

# Reset pins of flops without an RTL reset share their tie cells
source [file join $hook_dir long_nets.tcl]
fulnek_share_reset_ties

# Spare cells for metal-only changes
source [file join $hook_dir spares.tcl]
fulnek_place_spares

# Cells fixed before global placement, such as the lane's SRAM interface
# cells, are freed here for legalization and repair
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && [string match CORE* [[$inst getMaster] getType]] } {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Freed $freed cells fixed before global placement"

# Soft blockages that steered global placement are taken out as well
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed soft placement blockages"

source [file join $hook_dir supply_connect.tcl]
