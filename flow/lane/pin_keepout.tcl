# ==================================================================
# pin_keepout.tcl
# Ports kept clear of the supply straps' via stacks
# ==================================================================

# Each TopMetal1 strap ends on the edge rail with a via stack down to
# Metal1, whose Metal4 pad shorted a Metal4 port beside it (run L6).
# The pin placer is kept 1 um clear of every strap at the north edge.
set block     [ord::get_db_block]
set die       [$block getDieArea]
set clearance [ord::microns_to_dbu 1.0]
set excluded  0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "TopMetal1" || [$box yMax] < [$die yMax] } {
        continue
      }
      set from [ord::dbu_to_microns [expr { [$box xMin] - $clearance }]]
      set to   [ord::dbu_to_microns [expr { [$box xMax] + $clearance }]]
      exclude_io_pin_region -region [format "top:%.3f-%.3f" $from $to]
      incr excluded
    }
  }
}
if { $excluded == 0 } {
  utl::error FLW 914 "No TopMetal1 strap reaches the north edge, so no port keep-out was set"
}
puts "Ports kept clear of $excluded TopMetal1 straps on the north edge"
