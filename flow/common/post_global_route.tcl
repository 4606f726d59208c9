# ==================================================================
# post_global_route.tcl
# Global-route timing report and margin record
# ==================================================================

source $::env(FULNEK_FLOW_DIR)/common/supply_connect.tcl
source $::env(FULNEK_TECHSETUP)/record_stage.tcl
record_stage grt -global_routing
