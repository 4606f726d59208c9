# ==================================================================
# trunk_guides.tcl
# Trunk and H-tree guides on TopMetal1 and Metal5
# ==================================================================

# The router's clock layer range acts on every clock net it sees: set
# to Metal5-TopMetal1 it sent all 1,784 clock nets there and global
# routing failed (GRT-0229). Left alone, it put the trunk and H-tree on
# Metal2 and Metal3. So these nets alone get new guides after global
# routing: TopMetal1 for a run that is mostly vertical, Metal5
# otherwise, and a stack down to the pins in each pin's gcell.

set block    [ord::get_db_block]
set grid     [$block getGCellGrid]
set ::fulnek_grid_x [lsort -integer [$grid getGridX]]
set ::fulnek_grid_y [lsort -integer [$grid getGridY]]

proc gcell_index { lines value } {
  set index 0
  foreach line $lines {
    if { $line > $value } {
      break
    }
    set index [expr { $index + 1 }]
  }
  return [expr { max(0, $index - 1) }]
}

proc gcell_edge { lines index limit } {
  if { $index >= [llength $lines] } {
    return $limit
  }
  return [lindex $lines $index]
}

proc gcell_rect { i0 j0 i1 j1 } {
  set die [[ord::get_db_block] getDieArea]
  return [odb::new_Rect [lindex $::fulnek_grid_x $i0] [lindex $::fulnek_grid_y $j0] \
    [gcell_edge $::fulnek_grid_x [expr { $i1 + 1 }] [$die xMax]] \
    [gcell_edge $::fulnek_grid_y [expr { $j1 + 1 }] [$die yMax]]]
}

# Routing layers from the lowest up to the given one
proc layers_to { top } {
  set stack {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] == "ROUTING" } {
      lappend stack $layer
      if { [$layer getName] == $top } {
        return $stack
      }
    }
  }
  utl::error FLW 980 "No routing layer $top"
}

set rewritten 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![string match clk_trunk_*_out $name] && ![string match clk_htree_*_out $name] } {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend cells [list [gcell_index $::fulnek_grid_x [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [gcell_index $::fulnek_grid_y [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  set cells [lsort -unique $cells]
  set columns [lmap cell $cells { lindex $cell 0 }]
  set rows    [lmap cell $cells { lindex $cell 1 }]
  set i0 [tcl::mathfunc::min {*}$columns]
  set i1 [tcl::mathfunc::max {*}$columns]
  set j0 [tcl::mathfunc::min {*}$rows]
  set j1 [tcl::mathfunc::max {*}$rows]
  set spine [expr { $j1 - $j0 > $i1 - $i0 ? "TopMetal1" : "Metal5" }]
  set stack [layers_to $spine]

  # Guides as the router writes them: a planar guide names its own
  # layer, a via guide the layer above, and the pin's own guide is
  # marked as reaching the pin
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set spine_layer [lindex $stack end]
  odb::dbGuide_create $net $spine_layer $spine_layer [gcell_rect $i0 $j0 $i1 $j1] 0
  foreach cell $cells {
    lassign $cell i j
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
      set guide [odb::dbGuide_create $net $lower $upper [gcell_rect $i $j $i $j] 0]
      if { $lower == [lindex $stack 0] } {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  incr rewritten
}
puts "Trunk and H-tree guides rewritten on $rewritten nets"
