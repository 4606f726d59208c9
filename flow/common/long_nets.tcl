# ==================================================================
# long_nets.tcl
# Shared reset ties, and sized drivers on long nets
# ==================================================================

# The bounds are technology defaults from flow/techsetup/techsetup.mk,
# derived in doc/techsetup.rst, section 3.7.

source [file join [file dirname [info script]] routed_length.tcl]

# Half-perimeter of a net's pins in database units
proc fulnek_net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# Length of a net's global route in database units: each guide box on a
# routing layer counts its extent along the layer's direction, less one
# gcell, from its end gcells' centres
proc fulnek_guide_length { net } {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set gcell [expr { [lindex $xs 1] - [lindex $xs 0] }]
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if { [[$guide getLayer] getDirection] eq "HORIZONTAL" } {
      set along [expr { [$box xMax] - [$box xMin] }]
    } else {
      set along [expr { [$box yMax] - [$box yMin] }]
    }
    if { $along > $gcell } {
      incr length [expr { $along - $gcell }]
    }
  }
  return $length
}

# ------------------------------------------------------------------
# Shared reset ties
# ------------------------------------------------------------------

# Every flop of the kit has a reset pin, and synthesis ties the pin high
# on each flop that has no reset in the RTL; the floorplan's tie repair
# then gives each such pin a tie cell of its own. Here the reset pins are
# grouped in squares of half the reach on a side, so that every pin lies
# within FULNEK_TIE_REACH_UM (Manhattan) of its group's centre. Each group
# of up to FULNEK_TIE_FANOUT pins keeps one tie cell, moved to the centre,
# and the others are removed. Ties on any other pin, the SRAMs' constant
# pins among them, stay as they are. Runs on the global placement, before
# legalization.
proc fulnek_share_reset_ties { } {
  set block   [ord::get_db_block]
  set tie     $::env(FULNEK_TIE_CELL)
  set fanout  $::env(FULNEK_TIE_FANOUT)
  set side    [ord::microns_to_dbu [expr { $::env(FULNEK_TIE_REACH_UM) / 2.0 }]]
  set groups  [dict create]
  set before  0
  set area    0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] ne $tie } {
      continue
    }
    incr before
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst } {
        set load $iterm
      }
    }
    set load_master [[$load getInst] getMaster]
    if { [[$load getMTerm] getName] ne "RESET_B" || ![string match sg13g2_*df* [$load_master getName]] } {
      continue
    }
    lassign [$load getAvgXY] found x y
    dict lappend groups "[expr { $x / $side }] [expr { $y / $side }]" [list $inst $net $load $x $y]
  }

  set kept    0
  set removed 0
  set loads   0
  dict for { key members } $groups {
    set members [lsort -integer -index 3 $members]
    for { set first 0 } { $first < [llength $members] } { incr first $fanout } {
      set group [lrange $members $first [expr { $first + $fanout - 1 }]]
      lassign [lindex $group 0] keeper keeper_net
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member inst net load x y
        incr sum_x $x
        incr sum_y $y
        incr loads
        if { $inst == $keeper } {
          continue
        }
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      set count [llength $group]
      set master [$keeper getMaster]
      $keeper setLocation [expr { $sum_x / $count - [$master getWidth] / 2 }] \
                          [expr { $sum_y / $count - [$master getHeight] / 2 }]
      $keeper setPlacementStatus PLACED
      incr kept
    }
  }
  set after [expr { $before - $removed }]
  set unit  [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  set each  [expr { $area / $unit / max($before, 1) }]
  puts [format "Reset ties: %d reset pins on %d shared ties of at most %d pins within %.1f um; %s ties %d before, %d after; area %.1f um2 before, %.1f um2 after" \
    $loads $kept $fanout $::env(FULNEK_TIE_REACH_UM) $tie $before $after [expr { $area / $unit }] [expr { $each * $after }]]
}

# ------------------------------------------------------------------
# Drivers of long nets
# ------------------------------------------------------------------

# A net whose pins span FULNEK_LONG_NET_UM or more may route over 200 um.
# Its driver must be at least as strong as FULNEK_LONG_NET_BUFFER: a
# buffer or inverter that is weaker is resized to its x4 twin, and any
# other weaker cell keeps its size and gets that buffer at its output.
# Clock nets, nets behind don't-touch and nets driven by a port, a tie
# cell, an SRAM or a partition are left as they are. On a globally
# routed database (measure "guides") the rule takes the nets whose global
# route is FULNEK_LONG_GUIDE_UM or longer, and on a routed one (measure
# "routed") those whose wires are FULNEK_LONG_ROUTED_UM or longer.
proc fulnek_long_net_drivers { stage { measure span } } {
  set block    [ord::get_db_block]
  set variable [dict get {span FULNEK_LONG_NET_UM guides FULNEK_LONG_GUIDE_UM routed FULNEK_LONG_ROUTED_UM} $measure]
  set limit    [ord::microns_to_dbu $::env($variable)]
  set buffer   $::env(FULNEK_LONG_NET_BUFFER)
  regexp {_(\d+)$} $buffer -> least
  set resized  {}
  set buffered {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [$inst isDoNotTouch] || ![regexp {^sg13g2_(\w+)_(\d+)$} [[$inst getMaster] getName] -> function strength] } {
      continue
    }
    if { $strength >= $least } {
      continue
    }
    switch $measure {
      routed  { set length [fulnek_routed_length $net] }
      guides  { set length [fulnek_guide_length $net] }
      default { set length [fulnek_net_span $net] }
    }
    if { $length < $limit } {
      continue
    }
    if { [regexp {^(buf|inv)$} $function] } {
      lappend resized [list $inst sg13g2_${function}_$least]
    } else {
      lappend buffered [list $net $driver]
    }
  }

  foreach entry $resized {
    lassign $entry inst master
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
  }
  set count 0
  foreach entry $buffered {
    lassign $entry net driver
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name long_${stage}_$count -net_name long_${stage}_net_$count
    incr count
  }
  puts [format "Long-net drivers (%s, %s of %.0f um or more): %d buffers and inverters resized to x%d, %d other drivers buffered with %s" \
    $stage [dict get {span "pin span" guides "global route" routed "routed length"} $measure] [ord::dbu_to_microns $limit] \
    [llength $resized] $least $count $buffer]
}
