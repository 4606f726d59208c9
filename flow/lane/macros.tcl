# ==================================================================
# macros.tcl
# Lane SRAM placement around one memory channel
# ==================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x     [ord::dbu_to_microns [$core xMin]]
set core_y     [ord::dbu_to_microns [$core yMin]]
set row_height 3.78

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

proc place_sram { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %s (%s) %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    $orientation [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set row_stores [instances_of RM_IHPSG13_1P_512x32*]
set parents    [instances_of RM_IHPSG13_1P_512x64*]
if { [llength $row_stores] != 2 || [llength $parents] != 1 } {
  utl::error FLW 910 "Lane needs two 512x32 row stores and one 512x64 parent store,\
    found [llength $row_stores] and [llength $parents]"
}

# Row stores in the south corners, mirrored so that their pins face north,
# each below the gap on its side of the parent store
set site       0.48
set core_width [ord::dbu_to_microns [$core dx]]
set row_width  [ord::dbu_to_microns [[[lindex $row_stores 0] getMaster] getWidth]]
set east_x     [expr { $core_x + floor(($core_width - $row_width) / $site) * $site }]
place_sram [lindex $row_stores 0] $core_x $core_y MX
place_sram [lindex $row_stores 1] $east_x $core_y MX

# Parent store centred over an 80 um channel, mirrored so that its pins
# face north into the logic that reads and writes it. Its y is rounded up
# to a whole row so that the channel's rows are full. The row stores'
# links leave the channel through the gaps at both ends of the parent store.
set parent        [lindex $parents 0]
set channel       80.0
set parent_width  [ord::dbu_to_microns [[$parent getMaster] getWidth]]
set row_store_top [expr { $core_y + [ord::dbu_to_microns [[[lindex $row_stores 0] getMaster] getHeight]] }]
set parent_x      [expr { $core_x + round(($core_width - $parent_width) / 2.0 / $site) * $site }]
set parent_y      [expr { $core_y + ceil(($row_store_top + $channel - $core_y) / $row_height) * $row_height }]
place_sram $parent $parent_x $parent_y MX
