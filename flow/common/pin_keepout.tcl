# ==================================================================
# pin_keepout.tcl
# Ports kept clear of the supply straps at the die edges
# ==================================================================

# A supply strap that runs into a die edge ends on the edge rail with a
# via stack down to Metal1, whose Metal3 and Metal4 pads shorted ports
# beside them (lane run L6, top run T7g). The pin placer is kept 1 um
# clear of every strap above Metal1 where it meets an edge.
set block     [ord::get_db_block]
set die       [$block getDieArea]
set clearance [ord::microns_to_dbu 1.0]
set excluded  0

proc keepout { edge from to } {
  exclude_io_pin_region -region [format "%s:%.3f-%.3f" $edge \
    [ord::dbu_to_microns $from] [ord::dbu_to_microns $to]]
}

foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getRoutingLevel] <= 1 } {
        continue
      }
      set x0 [expr { [$box xMin] - $clearance }]
      set x1 [expr { [$box xMax] + $clearance }]
      set y0 [expr { [$box yMin] - $clearance }]
      set y1 [expr { [$box yMax] + $clearance }]
      foreach { edge hit from to } [list \
          top    [expr { [$box yMax] >= [$die yMax] }] $x0 $x1 \
          bottom [expr { [$box yMin] <= [$die yMin] }] $x0 $x1 \
          right  [expr { [$box xMax] >= [$die xMax] }] $y0 $y1 \
          left   [expr { [$box xMin] <= [$die xMin] }] $y0 $y1] {
        if { $hit } {
          keepout $edge $from $to
          incr excluded
        }
      }
    }
  }
}
if { $excluded == 0 } {
  utl::error FLW 914 "No supply strap reaches a die edge, so no port keep-out was set"
}
puts "Ports kept clear of $excluded strap ends at the die edges"
