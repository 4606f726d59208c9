# ==================================================================
# spares.tcl
# Spare cell groups on a regular grid after global placement
# ==================================================================

# The grid covers the core outside the macro bands: a band is the height
# of a row of macros widened by the keep-out, so the SRAM strip and the
# channels between the lanes get no spares. Each band-free stretch is cut
# into equal cells no wider or taller than the reach, with a group at the
# centre of each, so no point of it is further than the reach from a
# group (half a pitch in x plus half a pitch in y).
proc fulnek_place_spares { } {
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set reach   [ord::microns_to_dbu $::env(FULNEK_SPARE_REACH_UM)]
  set keepout [ord::microns_to_dbu $::env(FULNEK_SPARE_KEEPOUT_UM)]
  set tie     [$db findMaster $::env(FULNEK_SPARE_TIE_CELL)]
  set fanout  $::env(FULNEK_TIE_FANOUT)
  set core    [$block getCoreArea]

  # Macro bands
  set bands {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend bands [list [expr { [$box yMin] - $keepout }] [expr { [$box yMax] + $keepout }]]
    }
  }
  set free {}
  set y [$core yMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if { $low > $y } {
      lappend free [list $y $low]
    }
    set y [expr { max($y, $high) }]
  }
  if { $y < [$core yMax] } {
    lappend free [list $y [$core yMax]]
  }

  # Group members
  set members {}
  foreach name $::env(FULNEK_SPARE_GROUP) {
    set master [$db findMaster $name]
    if { $master == "NULL" } {
      error "spares: no master $name"
    }
    lappend members $master
  }

  # Groups
  set groups 0
  set counts [dict create]
  set area   0
  set width  [expr { [$core xMax] - [$core xMin] }]
  set row    0
  foreach stretch $free {
    lassign $stretch low high
    if { $high - $low < $reach / 2 } {
      puts [format "Spares: band %.1f to %.1f um left out, narrower than half the reach" \
        [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
      continue
    }
    set columns [expr { int(ceil(double($width) / $reach)) }]
    set rows    [expr { int(ceil(double($high - $low) / $reach)) }]
    set pitch_x [expr { $width / $columns }]
    set pitch_y [expr { ($high - $low) / $rows }]
    for { set r 0 } { $r < $rows } { incr r } {
      for { set c 0 } { $c < $columns } { incr c } {
        set centre_x [expr { [$core xMin] + $pitch_x * $c + $pitch_x / 2 }]
        set centre_y [expr { $low + $pitch_y * $r + $pitch_y / 2 }]
        set prefix   "spare_r${row}_c${c}"
        fulnek_spare_group $block $prefix $members $tie $fanout $centre_x $centre_y counts area
        incr groups
      }
      incr row
    }
    puts [format "Spares: band %.1f to %.1f um, %d x %d groups at a pitch of %.1f x %.1f um, farthest point %.1f um from a group" \
      [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $columns $rows \
      [ord::dbu_to_microns $pitch_x] [ord::dbu_to_microns $pitch_y] \
      [ord::dbu_to_microns [expr { ($pitch_x + $pitch_y) / 2 }]]]
  }

  # Supplies first, since global connection skips a dont_touch cell
  global_connect
  foreach inst [$block getInsts] {
    if { [string match spare_r* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if { [string match spare_r* [$net getName]] } {
      $net setDoNotTouch 1
    }
  }

  set unit [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  set cells 0
  dict for { name count } $counts {
    puts [format "Spares: %-18s %4d" $name $count]
    incr cells $count
  }
  puts [format "Spares: %d groups, %d cells, %.1f um2" $groups $cells [expr { $area / $unit }]]
}

# One group, its members side by side around the centre, every input on
# a tie of its own group. A tie net is named apart from its tie cell, since
# a SPEF node of a net that shares a cell's name reads as that cell's pin.
proc fulnek_spare_group { block prefix members tie fanout centre_x centre_y counts_name area_name } {
  upvar $counts_name counts
  upvar $area_name area

  # Members and ties in one row, centred
  set cells  {}
  set inputs {}
  set index  0
  foreach master $members {
    set inst [odb::dbInst_create $block $master "${prefix}_${index}_[$master getName]"]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    incr index
  }
  set ties [expr { ([llength $inputs] + $fanout - 1) / $fanout }]
  for { set t 0 } { $t < $ties } { incr t } {
    set inst [odb::dbInst_create $block $tie "${prefix}_tie${t}"]
    set net  [odb::dbNet_create $block "${prefix}_tie${t}_net"]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr { $t * $fanout }] [expr { ($t + 1) * $fanout - 1 }]] {
      $iterm connect $net
    }
    lappend cells $inst
  }

  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set x [expr { $centre_x - $total / 2 }]
  foreach inst $cells {
    set master [$inst getMaster]
    $inst setLocation $x [expr { $centre_y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    dict incr counts [$master getName]
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  }
}
