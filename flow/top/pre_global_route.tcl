# ==================================================================
# pre_global_route.tcl
# Routing grid and antenna diodes at the lane edges and SRAM inputs
# ==================================================================

source $::env(FULNEK_TECHSETUP)/pre_global_route.tcl

# ------------------------------------------------------------------
# Routing grid
# ------------------------------------------------------------------

# The lanes' pins stand 0.96 um apart on their north edge. With the
# default grid that edge lies 0.18 um under a gcell boundary, so the
# gcell that holds the pins is almost all lane. The grid is shifted to
# put the edge in the middle of a gcell (a gcell is 15 tracks of the
# lowest routing layer). Only the first routing pass uses this origin:
# the flow's later incremental passes set it back to zero, and the
# guides are written on that grid.
set block   [ord::get_db_block]
set tile    [expr { 15 * [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getPitch] }]
set lane_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fulnek_lane" } {
    set lane_top [expr { max($lane_top, [[$inst getBBox] yMax]) }]
  }
}
set origin_y [expr { ($lane_top - $tile / 2) % $tile }]
set ::env(GLOBAL_ROUTE_ARGS) [list {*}$::env(GLOBAL_ROUTE_ARGS) -grid_origin [list 0 $origin_y]]
puts "Routing grid: gcell $tile, origin 0 $origin_y (database units)"

# ------------------------------------------------------------------
# Antenna diodes at the lane edges
# ------------------------------------------------------------------

# The lane's abstract carries no antenna areas, so the router's check
# cannot see the gates inside a lane nor the lane's drivers. A diode is
# put beside every lane input pin and beside every gate that a lane
# output drives, and the detailed placer moves it to a free site.
set unit    [$block getDbUnitsPerMicron]
set halo    [expr { round([lindex $::env(FULNEK_MACRO_HALO) 1] * $unit) }]
set count   0

proc add_diode { net x y } {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
    lane_diode_[incr ::fulnek_diode_count]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach lane [$block getInsts] {
  if { [[$lane getMaster] getName] != "fulnek_lane" } {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { [$box yMax] + $halo }]
      incr count
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if { [$load isInputSignal] && [[$cell getMaster] getType] != "BLOCK" } {
        lassign [$cell getLocation] x y
        add_diode $net [expr { $x + [[$cell getMaster] getWidth] }] $y
        incr count
      }
    }
  }
}
puts "Antenna diodes at the lane edges: $count"

# ------------------------------------------------------------------
# Antenna diodes at the SRAM inputs
# ------------------------------------------------------------------

source $::env(FULNEK_FLOW_DIR)/common/sram_diodes.tcl
puts "Antenna diodes at the SRAM inputs: [fulnek_sram_diodes $halo]"

global_connect
detailed_placement
check_placement -verbose
