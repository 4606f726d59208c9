# ==================================================================
# macros.tcl
# Lane row and top strip SRAMs
# ==================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x     [ord::dbu_to_microns [$core xMin]]
set core_y     [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top   [ord::dbu_to_microns [$core yMax]]
set margin     $::env(FULNEK_EDGE_MARGIN)
set channel    $::env(FULNEK_LANE_CHANNEL)
set sram_gap   10.0

proc instances_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc width_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc place_block { inst x y } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

set lanes     [instances_of fulnek_lane]
set prefetch  [instances_of RM_IHPSG13_1P_512x64*]
set packers   [instances_of RM_IHPSG13_1P_256x64*]
if { [llength $lanes] != 4 || [llength $prefetch] != 2 || [llength $packers] != 2 } {
  utl::error FLW 930 "Top needs 4 lanes, 2 prefetch and 2 write-combining SRAMs,\
    found [llength $lanes], [llength $prefetch] and [llength $packers]"
}

# Lane row: u_lane0 west to u_lane3 east, one channel apart
set x [expr { $core_x + $margin }]
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 931 "No lane instance $name"
  }
  place_block $inst $x [expr { $core_y + $::env(FULNEK_LANE_Y) }]
  set x [expr { $x + [width_of $inst] + $channel }]
}

# Strip SRAMs against the north margin, pins facing south. The SRAMs of
# lanes 0-1 stand at the west end, those of lanes 2-3 at the east end,
# each prefetch SRAM outermost, so the AXI logic keeps the centre.
set north [expr { $core_top - $margin }]
set west  [expr { $core_x + $margin }]
set east  [expr { $core_right - $margin }]
foreach pair {0 1} {
  set outer [lindex $prefetch $pair]
  set inner [lindex $packers $pair]
  if { $pair == 0 } {
    set outer_x $west
    set inner_x [expr { $west + [width_of $outer] + $sram_gap }]
  } else {
    set outer_x [expr { $east - [width_of $outer] }]
    set inner_x [expr { $outer_x - $sram_gap - [width_of $inner] }]
  }
  place_block $outer $outer_x [expr { $north - [height_of $outer] }]
  place_block $inner $inner_x [expr { $north - [height_of $inner] }]
}
