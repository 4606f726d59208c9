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

# Row stores on the south edge, mirrored so that their pins face north
set x $core_x
foreach inst $row_stores {
  place_sram $inst $x $core_y MX
  set x [expr { $x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] }]
}

# Parent store flush west across an 80 um channel, pins facing south.
# Its edge is rounded up to a whole row so that the channel's rows are full.
set parent        [lindex $parents 0]
set channel       80.0
set row_store_top [expr { $core_y + [ord::dbu_to_microns [[[lindex $row_stores 0] getMaster] getHeight]] }]
set parent_y      [expr { $core_y + ceil(($row_store_top + $channel - $core_y) / $row_height) * $row_height }]
place_sram $parent $core_x $parent_y R0
