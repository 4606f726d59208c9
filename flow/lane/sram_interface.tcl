# ==================================================================
# sram_interface.tcl
# SRAM interface cells placed along the macros' pin edges
# ==================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]

proc instances_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc west_to_east { a b } {
  return [expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }]
}

set row_stores [lsort -command west_to_east [instances_of RM_IHPSG13_1P_512x32*]]
set parent     [lindex [instances_of RM_IHPSG13_1P_512x64*] 0]
set halo       [ord::microns_to_dbu 10.0]

# The placer's wire length does not see the macros, so it puts the cells
# on an SRAM's pins anywhere between the pins and their other loads, north
# of the parent store, where no track crosses it, or hundreds of um along
# the pin edge. The cells on each SRAM's pins are therefore placed here in
# seven rows along its pin edge, in the order of their pins, which keeps
# every capture flop within 100 um of its pin. They stay fixed through
# global placement, and flow/common/post_global_place.tcl frees them for
# legalization and repair. Placement fences in their place stopped the
# placer, on its divergence check or in its buffering (RSZ-2008).
proc sram_pin_cells { sram } {
  set cells [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [[$iterm getMTerm] getSigType] == "CLOCK" || [llength [$net getITerms]] > 8 } {
      continue
    }
    set pin_x [lindex [$iterm getAvgXY] 1]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { [string match CORE* [[$inst getMaster] getType]] && ![dict exists $cells $inst] } {
        dict set cells $inst $pin_x
      }
    }
  }
  return $cells
}

proc row_at { y } {
  foreach row [[ord::get_db_block] getRows] {
    if { [[$row getBBox] yMin] == $y } {
      return $row
    }
  }
  utl::error FLW 912 "No cell row at y [ord::dbu_to_microns $y] for the SRAM interface cells"
}

set site       [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set rows       7
foreach sram [list {*}$row_stores $parent] {
  set box    [$sram getBBox]
  set cells  [sram_pin_cells $sram]
  set base_y [expr { (([$box yMax] + $halo + $row_height - 1) / $row_height) * $row_height }]

  # Each row fills from the west, and a cell goes into the row that
  # reaches least far east, at its pin or beyond the row's last cell.
  # A row that runs past the macro's east end is then pushed back west.
  set cursor [lrepeat $rows [$box xMin]]
  set placed [lrepeat $rows {}]
  set order  [lsort -integer -index 1 -stride 2 $cells]
  foreach { inst pin_x } $order {
    set width [[$inst getMaster] getWidth]
    set index 0
    for { set k 1 } { $k < $rows } { incr k } {
      if { [lindex $cursor $k] < [lindex $cursor $index] } {
        set index $k
      }
    }
    set x [expr { max([lindex $cursor $index], $pin_x - $width / 2) }]
    set x [expr { (($x + $site - 1) / $site) * $site }]
    lset placed $index end+1 [list $inst $x $width]
    lset cursor $index [expr { $x + $width }]
  }

  for { set index 0 } { $index < $rows } { incr index } {
    set y     [expr { $base_y + $index * $row_height }]
    set limit [$box xMax]
    foreach cell [lreverse [lindex $placed $index]] {
      lassign $cell inst x width
      set x [expr { min($x, (($limit - $width) / $site) * $site) }]
      if { $x < [$box xMin] } {
        utl::error FLW 913 "SRAM interface cells of [$sram getName] overflow its $rows rows"
      }
      $inst setOrient [[row_at $y] getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set limit $x
    }
  }
  puts [format "Placed %d interface cells of %s in %d rows from y %.2f" [expr { [llength $order] / 2 }] \
    [$sram getName] $rows [ord::dbu_to_microns $base_y]]
}

# ------------------------------------------------------------------
# Channel kept for the interface cells
# ------------------------------------------------------------------

# The parent store blocks Metal1 to Metal4 and carries only east-west
# Metal5, so a net from the channel to the logic north of it is routed
# round one end of the parent store, up to 800 um longer than the
# placer's estimate (run L9: two such nets drove 0.26 pF each at global
# route). Soft blockages keep other logic out of the channel during global
# placement. flow/common/post_global_place.tcl removes them, so that
# legalization and repair buffers can still use the rows.
set parent_box [$parent getBBox]
set west_box   [[lindex $row_stores 0] getBBox]
set east_box   [[lindex $row_stores 1] getBBox]
set channel_regions [list \
  [list [$parent_box xMin] [$west_box yMax] [$parent_box xMax] [$parent_box yMin]] \
  [list [$west_box xMax] [$core yMin] [$east_box xMin] [$west_box yMax]]]
foreach region $channel_regions {
  set blockage [odb::dbBlockage_create $block {*}$region]
  $blockage setSoft
}
puts [format "Soft placement blockages over the channel: %d" [llength $channel_regions]]
