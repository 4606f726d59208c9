# ==================================================================
# post_global_place.tcl
# Scan chains by location, then new cells' supplies
# ==================================================================

set hook_dir [file dirname [info script]]

source [file join $hook_dir .. dft scan_stitch.tcl]
fulnek_scan_stitch

source [file join $hook_dir supply_connect.tcl]
