# ==================================================================
# post_global_route.tcl
# Global-route margins, clock arrivals and trunk guides
# ==================================================================

source $::env(FULNEK_FLOW_DIR)/common/post_global_route.tcl
source $::env(FULNEK_FLOW_DIR)/top/clock_latency.tcl
report_clock_tree grt

# The margins and arrivals above still see the trunk on the router's
# own layers; the detailed router follows the new guides
source $::env(FULNEK_FLOW_DIR)/top/trunk_guides.tcl
