# ==================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ==================================================================

# Scan twins and the Q net helper
source [file join [file dirname [info script]] scan_swap.tcl]

# ------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates
# to its input port. Returns {port inversions}, or {} for any other source.
proc fulnek_scan_clock_root { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_s?lgcp_} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
      if { [llength $inputs] != 1 } {
        return {}
      }
      if { [string match sg13g2_inv* $master] } {
        incr inversions
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      return {}
    }
    if { $net == "NULL" } {
      return {}
    }
  }
  return {}
}

# ------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------

# Synthesis renames the wrappers' stages (the last one takes the name
# of the wrapper's output), so synchronizers are found by structure.

proc fulnek_scan_is_storage { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]] }]
}

proc fulnek_scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Storage cells and ports in the combinational fan-in of a net, up to
# a depth of logic levels
proc fulnek_scan_fanin { net depth } {
  set sources [dict create]
  set visited [dict create [$net getName] 1]
  set front [list $net]
  for { set level 0 } { $level <= $depth && [llength $front] != 0 } { incr level } {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        dict set sources port:[$bterm getName] port:[$bterm getName]
      }
      set driver [fulnek_scan_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [fulnek_scan_is_storage $inst] } {
        dict set sources [$inst getName] $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { [$iterm isInputSignal] && $input != "NULL" && ![dict exists $visited [$input getName]] } {
          dict set visited [$input getName] 1
          lappend next $input
        }
      }
    }
    set front $next
  }
  # Sorted by name, since handles sort by memory address
  return [lmap name [lsort [dict keys $sources]] { dict get $sources $name }]
}

# The one flop that a flop's Q reaches through a few gates, or NULL when
# Q goes anywhere else as well. Scan pins do not count.
proc fulnek_scan_successor { inst } {
  set sinks [dict create]
  set net [[$inst findITerm Q] getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  set front [list $net]
  set seen 0
  for { set level 0 } { $level < 4 && [llength $front] != 0 } { incr level } {
    set next {}
    foreach net $front {
      if { [llength [$net getBTerms]] != 0 } {
        return "NULL"
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE} } {
          continue
        }
        set sink [$iterm getInst]
        if { [fulnek_scan_is_storage $sink] } {
          dict set sinks [$sink getName] $sink
          continue
        }
        if { [incr seen] > 24 } {
          return "NULL"
        }
        foreach output [$sink getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  if { [llength $front] != 0 } {
    return "NULL"
  }
  if { [dict size $sinks] != 1 } {
    return "NULL"
  }
  set sink [lindex [dict values $sinks] 0]
  if { [[$sink getMaster] isBlock] } {
    return "NULL"
  }
  return $sink
}

# A flop takes an asynchronous signal when its D fan-in holds a flop of
# another clock, or when it is the first stage of a reset synchronizer
# (D tied, reset straight from a port)
proc fulnek_scan_takes_crossing { inst clock clock_of } {
  set data [[$inst findITerm D] getNet]
  if { $data == "NULL" } {
    return 0
  }
  set driver [fulnek_scan_driver $data]
  if { $driver != "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]] } {
    set reset [[$inst findITerm RESET_B] getNet]
    if { $reset != "NULL" && [lindex [fulnek_scan_clock_root $reset] 0] != "" } {
      return 1
    }
  }
  foreach source [fulnek_scan_fanin $data 5] {
    if { [string match port:* $source] } {
      continue
    }
    set name [$source getName]
    if { [dict exists $clock_of $name] && [dict get $clock_of $name] != $clock } {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Placement helpers
# ------------------------------------------------------------------

proc fulnek_scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Location of a port or macro pin, or {} while it is unplaced
proc fulnek_scan_pin_xy { term } {
  if { [string match *dbBTerm* $term] } {
    if { [$term getFirstPinPlacementStatus] == "NONE" } {
      return {}
    }
    lassign [$term getFirstPinLocation] ok x y
  } else {
    lassign [$term getAvgXY] ok x y
  }
  if { !$ok } {
    return {}
  }
  return [list $x $y]
}

proc fulnek_scan_distance { a b } {
  if { $a == {} || $b == {} } {
    return 0
  }
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Serpentine order of units {id x y}. Bands run across the shorter side
# of the units' bounding box and follow one another along the longer
# side, so consecutive pieces of the order are compact strips. The band
# pitch sqrt(3 W H / N) minimizes the expected wire of the order.
proc fulnek_scan_serpentine { units } {
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 1]
    lappend ys [lindex $unit 2]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width  [expr { max(1, [tcl::mathfunc::max {*}$xs] - $x0) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - $y0) }]
  set pitch  [expr { max(1.0, sqrt(3.0 * $width * $height / [llength $units])) }]
  set along_x [expr { $width >= $height }]

  set keyed {}
  foreach unit $units {
    lassign $unit id x y
    if { $along_x } {
      set band [expr { int(($x - $x0) / $pitch) }]
      set across $y
    } else {
      set band [expr { int(($y - $y0) / $pitch) }]
      set across $x
    }
    if { $band % 2 } {
      set across [expr { -$across }]
    }
    lappend keyed [list $band $across $id]
  }

  # lsort is stable, so the band sort keeps the order across each band
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set order {}
  foreach entry $keyed {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Cuts an ordered list of units into consecutive pieces of the target
# sizes. A unit is never split, so a piece can differ from its target by
# less than the largest unit.
proc fulnek_scan_cut { order unit_size targets } {
  set pieces {}
  set piece {}
  set count 0
  set goal [lindex $targets 0]
  set index 0
  foreach unit $order {
    if { $index < [llength $targets] - 1 && $count >= $goal } {
      lappend pieces $piece
      set piece {}
      incr index
      set goal [expr { $goal + [lindex $targets $index] }]
    }
    lappend piece $unit
    incr count [dict get $unit_size $unit]
  }
  lappend pieces $piece
  if { [llength $pieces] != [llength $targets] } {
    utl::error FLW 940 "Scan order cut into [llength $pieces] pieces, [llength $targets] wanted"
  }
  foreach piece $pieces {
    if { [llength $piece] == 0 } {
      utl::error FLW 941 "Empty scan chain piece; fewer units than chains"
    }
  }
  return $pieces
}

# ------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------

# Chains the flops from a source net, SCD of each on Q of the one
# before. Returns the Q net of the last flop.
proc fulnek_scan_link { flops source } {
  foreach inst $flops {
    set data_pin [$inst findITerm SCD]
    if { [$data_pin getNet] != "NULL" } {
      $data_pin disconnect
    }
    $data_pin connect $source
    set source [fulnek_scan_q_net $inst]
  }
  return $source
}

# Replaces the RTL's tie on an output port with a buffer from the last
# flop of a chain. Port buffers that the flow added stay in place, and a
# tie that drives other pins as well keeps them.
proc fulnek_scan_drive_port { block port_name flop } {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 942 "No port $port_name in [$block getName]"
  }
  set net  [$bterm getNet]
  set sink $bterm
  set target "NULL"
  for { set depth 0 } { $depth < 8 && $target == "NULL" } { incr depth } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if { $driver == "NULL" } {
      utl::error FLW 943 "$port_name has no driver on [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_tie(lo|hi)$} $master] } {
      if { $loads == 1 } {
        $driver disconnect
        odb::dbInst_destroy $inst
        set target $net
      } else {
        set target [odb::dbNet_create $block "scan_out_net_[regsub -all {[^0-9]} $port_name {}]"]
        $sink disconnect
        $sink connect $target
      }
    } elseif { [regexp {^sg13g2_buf_} $master] } {
      set sink [$inst findITerm A]
      set net  [$sink getNet]
    } else {
      utl::error FLW 944 "$port_name is driven by [$inst getName] ($master), not by the RTL's tie"
    }
  }
  if { $target == "NULL" } {
    utl::error FLW 945 "$port_name: no tie cell within 8 buffers"
  }

  fulnek_scan_buffer_port $block $target $flop [regsub -all {[^0-9]} $port_name {}]
}

# A buffer from a chain's last flop onto the net of its scan output port,
# placed on the flop and on its supplies
proc fulnek_scan_buffer_port { block target flop index } {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [fulnek_scan_q_net $flop]
  [$buffer findITerm X] connect $target
  foreach iterm [$flop getITerms] {
    set type [$iterm getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] != "NULL" } {
      foreach supply [$buffer getITerms] {
        if { [$supply getSigType] == $type } {
          $supply connect [$iterm getNet]
        }
      }
    }
  }
  if { [$flop getPlacementStatus] != "NONE" } {
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# fulnek_scan_stitch ?lane|top? ?-chains FILE? ?-lane_chains FILE?
proc fulnek_scan_stitch { args } {
  set block [ord::get_db_block]
  set design [$block getName]

  set level [expr { $design == "fulnek_lane" ? "lane" : "top" }]
  if { [llength $args] % 2 } {
    set level [lindex $args 0]
    set args [lrange $args 1 end]
  }
  set chain_file ""
  set lane_chain_file ""
  if { [info exists ::env(RESULTS_DIR)] } {
    set chain_file $::env(RESULTS_DIR)/scan_chains.txt
  }
  if { [info exists ::env(LANE_RESULTS)] } {
    set lane_chain_file $::env(LANE_RESULTS)/scan_chains.txt
  }
  foreach { option value } $args {
    switch -- $option {
      -chains      { set chain_file $value }
      -lane_chains { set lane_chain_file $value }
      default      { utl::error FLW 957 "Unknown option $option" }
    }
  }
  if { $chain_file == "" } {
    utl::error FLW 946 "No chain file: give -chains or set RESULTS_DIR"
  }
  switch -- $level {
    lane    { set clocks {clk} }
    top     { set clocks {clk pclk} }
    default { utl::error FLW 947 "Unknown level $level" }
  }

  # ----------------------------------------------------------------
  # Flops by clock
  # ----------------------------------------------------------------

  set roots {}
  set flops_of {}
  set unplaced 0
  set odd {}
  foreach clock $clocks {
    dict set flops_of $clock {}
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(df|dl[hl])} $master] } {
      lappend odd "[$inst getName] ($master, no scan)"
      continue
    }
    if { ![string match sg13g2_sdf* $master] } {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net == "NULL" } {
      lappend odd "[$inst getName] (no clock)"
      continue
    }
    set key [$clock_net getName]
    if { ![dict exists $roots $key] } {
      dict set roots $key [fulnek_scan_clock_root $clock_net]
    }
    lassign [dict get $roots $key] clock inversions
    if { $clock ni $clocks || $inversions % 2 } {
      lappend odd "[$inst getName] (clock net $key from '$clock', $inversions inversions)"
      continue
    }
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      incr unplaced
    }
    dict lappend flops_of $clock $inst
  }
  if { [llength $odd] != 0 } {
    utl::error FLW 948 "[llength $odd] flops fit no $level chain: [lrange $odd 0 9]"
  }
  if { $unplaced != 0 } {
    utl::error FLW 949 "$unplaced scan flops are unplaced; stitch after global placement"
  }

  # ----------------------------------------------------------------
  # Units: single flops, or a synchronizer's stages in order
  # ----------------------------------------------------------------

  # A flop that takes a crossing starts a unit that runs on through its
  # single successors of the same clock, at most four stages. A crossing
  # flop left alone in its unit (held data capture) may not end a chain.
  set clock_of {}
  dict for { clock insts } $flops_of {
    foreach inst $insts {
      dict set clock_of [$inst getName] $clock
    }
  }
  set grouped {}
  set no_tail {}
  set groups {}
  if { [llength $clocks] > 1 } {
    dict for { clock insts } $flops_of {
      foreach inst $insts {
        if { ![fulnek_scan_takes_crossing $inst $clock $clock_of] } {
          continue
        }
        set stages [list $inst]
        set stage $inst
        while { [llength $stages] < 4 } {
          set stage [fulnek_scan_successor $stage]
          if { $stage == "NULL" || [dict get $clock_of [$stage getName]] != $clock \
                 || $stage in $stages } {
            break
          }
          lappend stages $stage
        }
        dict set no_tail [$inst getName] 1
        lappend groups [list $clock $stages]
      }
    }
  }

  # A flop claimed by two units joins the longer one
  set groups [lsort -decreasing -command {apply {{a b} {
    expr { [llength [lindex $a 1]] - [llength [lindex $b 1]] }
  }}} $groups]
  set members {}
  set unit_size {}
  set units_of {}
  set synchronizers 0
  foreach clock $clocks {
    dict set units_of $clock {}
  }
  foreach group $groups {
    lassign $group clock stages
    set free 1
    foreach stage $stages {
      if { [dict exists $grouped [$stage getName]] } {
        set free 0
      }
    }
    if { !$free } {
      continue
    }
    foreach stage $stages {
      dict set grouped [$stage getName] 1
    }
    set id [[lindex $stages 0] getName]
    if { [llength $stages] > 1 } {
      incr synchronizers
      set id "unit:[[lindex $stages 0] getName]"
      puts "Scan crossing unit on $clock: [join [lmap stage $stages { $stage getName }] { -> }]"
    }
    dict set members $id $stages
    lassign [fulnek_scan_center [lindex $stages 0]] x y
    dict lappend units_of $clock [list $id $x $y]
  }
  dict for { clock insts } $flops_of {
    foreach inst $insts {
      if { [dict exists $grouped [$inst getName]] } {
        continue
      }
      set id [$inst getName]
      dict set members $id [list $inst]
      lassign [fulnek_scan_center $inst] x y
      dict lappend units_of $clock [list $id $x $y]
    }
  }
  dict for { id insts } $members {
    dict set unit_size $id [llength $insts]
  }

  # ----------------------------------------------------------------
  # Chain plan per level
  # ----------------------------------------------------------------

  # Each chain: clock, scan_in and scan_out ports, and the lane chain
  # that comes ahead of the top's own segment
  set chains {}
  if { $level == "lane" } {
    set flop_count [llength [dict get $flops_of clk]]
    set targets {}
    for { set c 0 } { $c < 4 } { incr c } {
      lappend targets [expr { ($flop_count * ($c + 1)) / 4 - ($flop_count * $c) / 4 }]
      lappend chains [dict create index $c clock clk in "scan_in\[$c\]" out "scan_out\[$c\]" \
                        block "" block_chain -1 block_length 0]
    }
    set plan [list clk $targets]
  } else {
    if { $lane_chain_file == "" || ![file readable $lane_chain_file] } {
      utl::error FLW 951 "Lane chain file '$lane_chain_file' is missing; give -lane_chains or set LANE_RESULTS"
    }
    set lane_length {}
    set stream [open $lane_chain_file]
    while { [gets $stream line] >= 0 } {
      if { [regexp {^chain ([0-9]+) clock clk length ([0-9]+)} $line -> c length] } {
        dict set lane_length $c $length
      }
    }
    close $stream
    if { [dict size $lane_length] != 4 } {
      utl::error FLW 952 "$lane_chain_file lists [dict size $lane_length] lane chains, not 4"
    }

    # Top segments even out the chains, lane chain included
    set own [llength [dict get $flops_of clk]]
    set total $own
    dict for { c length } $lane_length {
      incr total [expr { 4 * $length }]
    }
    set targets {}
    set before 0
    set own_before 0
    for { set k 0 } { $k < 16 } { incr k } {
      set lane_index [expr { $k / 4 }]
      set lane [$block findInst "u_lane$lane_index"]
      if { $lane == "NULL" } {
        utl::error FLW 953 "No instance u_lane$lane_index in $design"
      }
      set length [dict get $lane_length [expr { $k % 4 }]]
      if { $k < 15 } {
        set goal [expr { max(1, ($total * ($k + 1)) / 16 - $before - $length) }]
      } else {
        set goal [expr { $own - $own_before }]
      }
      lappend targets $goal
      incr own_before $goal
      incr before [expr { $goal + $length }]
      lappend chains [dict create index $k clock clk in "scan_in\[$k\]" out "scan_out\[$k\]" \
                        block $lane block_chain [expr { $k % 4 }] block_length $length]
    }
    lappend chains [dict create index 16 clock pclk in "scan_in\[16\]" out "scan_out\[16\]" \
                      block "" block_chain -1 block_length 0]
    set plan [list clk $targets pclk [list [llength [dict get $flops_of pclk]]]]
  }

  # ----------------------------------------------------------------
  # Order, cut and link
  # ----------------------------------------------------------------

  set report {}
  set position 0
  dict for { clock targets } $plan {
    set pieces [fulnek_scan_cut [fulnek_scan_serpentine [dict get $units_of $clock]] $unit_size $targets]
    foreach piece $pieces {
      set chain [lindex $chains $position]
      incr position
      set c [dict get $chain index]

      # Head towards where the chain comes from, tail towards its output.
      # A lane's chain comes first, from the scan input as in the RTL, so
      # the lane's inputs keep their RTL nets and only the top's own
      # segment follows the lane's scan output.
      set in_port [$block findBTerm [dict get $chain in]]
      if { $in_port == "NULL" } {
        utl::error FLW 954 "No port [dict get $chain in] in $design"
      }
      set out_port [$block findBTerm [dict get $chain out]]
      if { $out_port == "NULL" } {
        utl::error FLW 954 "No port [dict get $chain out] in $design"
      }
      set target_xy [fulnek_scan_pin_xy $out_port]
      if { [dict get $chain block] != "" } {
        set lane_pin [[dict get $chain block] findITerm "scan_out\[[dict get $chain block_chain]\]"]
        set in_xy [fulnek_scan_pin_xy $lane_pin]
      } else {
        set in_xy [fulnek_scan_pin_xy $in_port]
      }
      set head [lindex [dict get $members [lindex $piece 0]] 0]
      set tail [lindex [dict get $members [lindex $piece end]] end]
      set forward [expr { [fulnek_scan_distance $in_xy [fulnek_scan_center $head]] \
                        + [fulnek_scan_distance [fulnek_scan_center $tail] $target_xy] }]
      set backward [expr { [fulnek_scan_distance $in_xy [fulnek_scan_center $tail]] \
                         + [fulnek_scan_distance [fulnek_scan_center $head] $target_xy] }]
      if { $backward < $forward } {
        set piece [lreverse $piece]
      }

      # No chain or segment may end on a flop that takes a crossing, so an
      # ending unit whose last flop does is moved back behind the nearest
      # one that ends on a plain flop
      set ends {}
      foreach unit $piece {
        lappend ends [dict exists $no_tail [[lindex [dict get $members $unit] end] getName]]
      }
      if { [lindex $ends end] } {
        set plain [lsearch -exact -all $ends 0]
        if { [llength $plain] == 0 } {
          utl::error FLW 955 "Chain $c holds only flops that take crossings"
        }
        set index [lindex $plain end]
        set unit [lindex $piece $index]
        set piece [concat [lreplace $piece $index $index] [list $unit]]
      }

      set flops {}
      foreach unit $piece {
        lappend flops {*}[dict get $members $unit]
      }

      # Source: the scan input, or the lane's scan output, which the RTL
      # wired to the scan output port and the flow has buffered since. The
      # port's side then gets a net of its own, driven from the segment's
      # last flop.
      if { [dict get $chain block] != "" } {
        set source [$lane_pin getNet]
        set sink $out_port
        set net [$out_port getNet]
        for { set depth 0 } { $depth < 8 && $net != $source } { incr depth } {
          set buffer "NULL"
          foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] } {
              set buffer [$iterm getInst]
            }
          }
          if { $buffer == "NULL" } {
            break
          }
          set sink [$buffer findITerm A]
          set net [$sink getNet]
        }
        if { $source == "NULL" || $net != $source } {
          utl::error FLW 956 "[[dict get $chain block] getName]/scan_out\[[dict get $chain block_chain]\]\
            does not reach [dict get $chain out] through buffers"
        }
        $sink disconnect
        set port_net [odb::dbNet_create $block "scan_out_net_$c"]
        $sink connect $port_net
        set last [fulnek_scan_link $flops $source]
        fulnek_scan_buffer_port $block $port_net [lindex $flops end] $c
      } else {
        set last [fulnek_scan_link $flops [$in_port getNet]]
        fulnek_scan_drive_port $block [dict get $chain out] [lindex $flops end]
      }

      dict set chain flops $flops
      lappend report $chain
    }
  }

  # ----------------------------------------------------------------
  # Chain file and report
  # ----------------------------------------------------------------

  file mkdir [file dirname $chain_file]
  set stream [open $chain_file w]
  puts $stream "# scan_chains.txt"
  puts $stream "# Generated by flow/dft/scan_stitch.tcl (fulnek_scan_stitch $level); do not edit"
  puts $stream "design $design"
  set lengths {}
  foreach chain [lsort -integer -index 1 $report] {
    set c [dict get $chain index]
    set own [llength [dict get $chain flops]]
    set length [expr { $own + [dict get $chain block_length] }]
    set line "chain $c clock [dict get $chain clock] length $length own $own"
    set text [format "Scan chain %2d  %-4s  %5d flops" $c [dict get $chain clock] $length]
    if { [dict get $chain block] != "" } {
      set lane_name [[dict get $chain block] getName]
      append line " block $lane_name [dict get $chain block_chain] [dict get $chain block_length]"
      append text [format "  (%s chain %d of %d, then %d own)" $lane_name \
                     [dict get $chain block_chain] [dict get $chain block_length] $own]
    }
    puts $stream $line
    puts $text
    lappend lengths $length
  }
  foreach chain [lsort -integer -index 1 $report] {
    set position 0
    foreach inst [dict get $chain flops] {
      puts $stream "flop [dict get $chain index] $position [$inst getName]"
      incr position
    }
  }
  close $stream

  puts "Scan stitch: [llength $report] chains, lengths [tcl::mathfunc::min {*}$lengths] to\
        [tcl::mathfunc::max {*}$lengths], $synchronizers crossing units kept in stage order"
  puts "Scan chain order written to $chain_file"
}
