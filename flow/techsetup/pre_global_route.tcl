# ==================================================================
# pre_global_route.tcl
# Routing capacity by layer for global routing
# ==================================================================

# The placer keeps the flat 0.3 of fastroute.tcl. The router gets more
# room on Metal2, where the cell pins crowd detailed routing, and less
# reserve on the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set tech      [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer {Metal4 Metal5 TopMetal1} {
  if { [[$tech findLayer $layer] getRoutingLevel] <= $top_level } {
    set_global_routing_layer_adjustment $layer 0.15
  }
}

# The flow's repair after global routing aims at the stage's own margin
source $::env(FULNEK_TECHSETUP)/margins.tcl
set ::env(SETUP_SLACK_MARGIN) \
  [expr { [lindex [dict get $::stage_margins grt] 0] + $::stage_repair_allowance }]
