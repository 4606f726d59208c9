# ==================================================================
# post_global_route.tcl
# Last repair after antennas, then report and margin record
# ==================================================================

source $::env(FULNEK_FLOW_DIR)/common/supply_connect.tcl
source $::env(FULNEK_FLOW_DIR)/common/record_stage.tcl

# The antenna diodes and the legalization after the flow's own repair
# cost up to 12 ps of setup (run L7), so setup and hold are repaired once
# more on the final global route, to the same margins
source $::env(FULNEK_TECHSETUP)/rc_layers.tcl
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
global_connect

record_stage grt -global_routing
