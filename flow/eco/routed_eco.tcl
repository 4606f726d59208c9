# ==================================================================
# routed_eco.tcl
# Timing and design-rule ECO on a routed database
# ==================================================================

# The global-route estimate missed some long Metal2 nets in the dense
# logic by up to 0.9 ns (lane run L8), so the last violations are mended
# here on sign-off's own extraction, and only the nets that change are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

proc worst_slacks { label } {
  foreach corner [sta::scenes] {
    puts [format "ECO %-6s %-4s setup WNS %8.3f TNS %9.3f  hold WNS %8.3f" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner]]
  }
}

# ------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------

foreach { corner file } $::env(ECO_SPEF) {
  read_spef -corner $corner $file
}
worst_slacks before

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# An input port that meets logic with no buffer or delay cell gets a buffer
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if { ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { !$buffered } {
    puts "ECO buffer on input [$bterm getName]"
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
      -buffer_name eco_input_[$net getId] -net_name eco_input_net_[$net getId]
  }
}

# Clock loads far from their driver, across a macro, get a copy of the
# driver beside them (run L8: branch and leaf buffers north of the parent
# store drove buffers and registers in the channel, whose clock pins read
# up to 185 ps of slew at the typical corner, against 150)
set clock_reach [ord::microns_to_dbu 250]
set clock_count 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  set far   {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { $iterm != $driver && abs($x - $driver_x) + abs($y - $driver_y) > $clock_reach } {
      lappend far [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "name == [[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  set centre [list [ord::dbu_to_microns [expr { $sum_x / [llength $far] }]] \
    [ord::dbu_to_microns [expr { $sum_y / [llength $far] }]]]
  puts "ECO clock buffer beside [llength $far] far loads of [$net getName]"
  insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [get_nets [$net getName]] \
    -load_pins $far -location $centre \
    -buffer_name eco_clock_$clock_count -net_name eco_clock_net_$clock_count
  incr clock_count
}

# The rerouted nets read up to 0.21 ns worse after routing than the
# ECO's estimate of them (run L8), and a few loads sat within a few
# percent of their slew and capacitance limits, so both repairs keep
# a margin
repair_design -slew_margin 10 -cap_margin 10

# repair_design left a few pins over their limits on the extraction (run
# L8: a flop output at 312 fF, an SRAM address pin at 0.631 ns), so the
# driver of each pin still over gets the next drive strength
proc stronger_cell { master } {
  if { ![regexp {^(.*_)([0-9]+)$} $master match stem size] } {
    return ""
  }
  foreach candidate {2 4 8 16} {
    if { $candidate > $size && [get_lib_cells -quiet */$stem$candidate] != "" } {
      return $stem$candidate
    }
  }
  return ""
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set upsized [dict create]
foreach line [split $violators "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin_name] } {
    continue
  }
  set pin [get_pins $pin_name]
  if { [get_property $pin direction] == "input" } {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  set cell   [get_cells -of_objects $pin]
  set name   [get_full_name $cell]
  set master [get_full_name [get_lib_cells -of_objects $cell]]
  set master [lindex [split $master /] end]
  set target [stronger_cell $master]
  if { [dict exists $upsized $name] } {
    continue
  }
  if { $target != "" } {
    puts "ECO $name $master to $target for $pin_name"
    replace_cell $cell $target
  } else {
    # A cell with no stronger size gets a buffer in front of its loads
    puts "ECO buffer after $name ($master) for $pin_name"
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -buffer_name eco_drive_[dict size $upsized] -net_name eco_drive_net_[dict size $upsized]
  }
  dict set upsized $name $target
}
# The long-net driver rule, on the routed length (lane run L18: one
# placement buffer of drive strength 1 on a net of 120 um span routed
# over 200 um)
source $::env(FULNEK_FLOW_DIR)/common/long_nets.tcl
fulnek_long_net_drivers eco routed
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
worst_slacks repaired

# Only new and changed cells move in legalization
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr { [dict exists $before $name]
                   && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] }]
  if { $same && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  } elseif { !$same } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] != [$inst getLocation] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
foreach net [dict values $changed_nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO routes [dict size $changed_nets] nets again"
global_connect
global_route -end_incremental

# ------------------------------------------------------------------
# Routing, antennas and fill
# ------------------------------------------------------------------

set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
