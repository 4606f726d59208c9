# ==================================================================
# pre_detail_route.tcl
# Long-net driver rule on the global route
# ==================================================================

# The rule of placement and the clock tree judges a net by its pins'
# span. A net can still route over 200 um round an obstacle, and the
# repair after global routing inserts buffers of its own (top run T19:
# 8 nets of 210 to 265 um with a driver of drive strength 1). Here the
# rule takes each net's global route, and the nets whose drivers change
# are routed again globally before detailed routing.
source $::env(FULNEK_FLOW_DIR)/common/long_nets.tcl
global_route -start_incremental
fulnek_long_net_drivers grt guides
detailed_placement
check_placement -verbose
global_route -end_incremental
source $::env(FULNEK_FLOW_DIR)/common/supply_connect.tcl
