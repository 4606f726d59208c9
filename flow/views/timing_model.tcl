# ==================================================================
# timing_model.tcl
# Liberty timing model of one level at one corner
# ==================================================================

source [file join [file dirname [info script]] link.tcl]

# One corner a session, since with several loaded the fast model takes
# the slow clock-to-output
if { [llength [sta::scenes]] != 1 } {
  error "a timing model is written with exactly one corner loaded"
}

# The SDC keeps its driving cells, so that each port's net inside is
# driven as in the netlist session. An ideal ramp at the clock port, on
# the lane's 0.11 pF clock net, read 30 ps more to the first buffers
# than the driving cell gives (L14, slow corner). write_timing_model
# counts the clock port's driving cell into every arc, so every arc
# below is measured again from the ports' own arrivals.

# A port's own arrival is the earliest at the pins that its net drives,
# since the timer puts the driving cell's delay, with the net's, on the
# way to them and leaves the port at the external delay
proc clock_arrival { clock bound edge } {
  set port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
  set value ""
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] {
    set arrival [get_property $pin arrival_${bound}_$edge]
    if { $arrival ne "" && abs($arrival) < 1e6 && ($value eq "" || $arrival < $value) } {
      set value $arrival
    }
  }
  if { $value eq "" } {
    error "no arrival at the loads of [get_full_name $port]"
  }
  return $value
}

# write_timing_model takes no derate, and its clock-to-output tables
# came out 50 to 90 ps above its own session's arrivals (run L9). Its
# setup and hold arcs are therefore measured again here with the 5% OCV,
# which holds the data and clock paths at opposite derates, and its
# delay arcs without derate, since the parent derates those like its
# own cells. An output pin presents no load of its own, because the
# tables already hold the wire inside.
set nominal $::env(VIEW_FILE).nominal
write_timing_model -library_name ${level}_$corner $nominal

# The parent adds its own uncertainty
set_clock_uncertainty 0 [all_clocks]

# Setup or hold margin of one input edge against one clock, from the
# worst path into a register, or "" where none is timed
proc check_margin { port edge clock check } {
  set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $check \
              -group_path_count 1 -sort_by_slack]
  foreach end $ends {
    if { [get_property [get_property $end endpoint] is_port] } {
      continue
    }
    # The launch counts from the data port's own arrival, and the
    # capture from the clock port's
    set slack [get_property $end slack]
    set points [get_property $end points]
    if { [llength $points] < 2 } {
      error "path from [get_full_name $port] ends at the port"
    }
    set launch [get_property [lindex $points 1] arrival]
    if { $check eq "max" } {
      return [expr { [get_property $clock period] - $slack - $launch + [clock_arrival $clock min rise] }]
    }
    return [expr { $launch - $slack - [clock_arrival $clock max rise] }]
  }
  return ""
}

# Nominal clock-to-output table of one output edge, moved to the
# session's own arrival at the SDC's load. Setting other loads in turn
# left the timer one load behind, so the model's slope is kept.
proc output_delays { port edge clock loads values {bound max} } {
  set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $bound -group_path_count 1]
  if { [llength $ends] > 0 } {
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
  } else {
    # A scan output is a false path in the functional SDC, so its
    # arrival is read at the port's pin
    set arrival [get_property [sta::get_port_pin $port] arrival_${bound}_$edge]
    if { $arrival eq "" || abs($arrival) > 1e6 } {
      return ""
    }
  }
  set arrival [expr { $arrival - [clock_arrival $clock $bound rise] }]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  set at [lindex $values 0]
  foreach low [lrange $loads 0 end-1] high [lrange $loads 1 end] \
          below [lrange $values 0 end-1] above [lrange $values 1 end] {
    if { $load >= $low } {
      set at [expr { $below + ($above - $below) * ($load - $low) / ($high - $low) }]
    }
  }
  set moved {}
  foreach value $values {
    lappend moved [format "%.5f" [expr { $value + $arrival - $at }]]
  }
  return [join $moved ","]
}

# A clock-to-output arc holds one table, and the timer keeps only one of
# two parallel arcs. The fast model, which the chip times hold with,
# takes each output's shortest path, and the slow and typical models
# take the longest. irq, an OR of status and enable bits, is 31 ps
# shorter by its shortest path at the fast corner; with the longest it
# read 28 ps more hold slack than its netlist (T14).
set delay_bound [expr { $corner eq "fast" ? "min" : "max" }]

# Earliest or latest clock arrival at the level's register and memory
# clock pins from the clock port's own arrival, for the clock tree path
# arcs that the parent's tree balances against
proc clock_tree_path { port bound edge } {
  set clock [get_clocks -quiet [get_name $port]]
  if { $clock eq "" } {
    error "no clock on [get_name $port]"
  }
  set value ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_${bound}_$edge]
    if { $arrival eq "" || abs($arrival) > 1e6 } {
      continue
    }
    if { $value eq "" || ($bound eq "min" ? $arrival < $value : $arrival > $value) } {
      set value $arrival
    }
  }
  if { $value eq "" } {
    return ""
  }
  return [format "%.5f" [expr { $value - [clock_arrival $clock $bound $edge] }]]
}

set stream [open $nominal]
set lines [split [read $stream] "\n"]
close $stream

# One pass a kind of arc, checks first while the derates still hold
proc rewrite { lines kind } {
  set pin ""
  set related ""
  set type ""
  set table ""
  set loads {}
  set replaced 0
  set out {}
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    } elseif { [regexp {^\s*bus\(} $line] } {
      set pin ""
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type] } {
    } elseif { [regexp {^\s*(rise|fall)_constraint|^\s*cell_(rise|fall)|^\s*(rise|fall)_transition} $line \
                  -> check_edge delay_edge slew_edge] } {
      set table [expr { $check_edge ne "" ? "check $check_edge" : $delay_edge ne "" ? "delay $delay_edge" : "slew" }]
    } elseif { [regexp {^\s*index_1\("([^"]+)"\)} $line -> index] } {
      set loads [split [string map {" " ""} $index] ","]
    } elseif { [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail] } {
      # Each clock is named after its port, as related_pin gives it
      set port [get_ports $pin]
      set new ""
      set measured [expr { $kind eq "check" ? [lindex $table 0] eq "check" && $type in {setup_rising hold_rising}
                                            : [lindex $table 0] eq "delay"
                                              && $type in {rising_edge min_clock_tree_path max_clock_tree_path} }]
      if { $measured && [string match *_clock_tree_path $type] } {
        set new [clock_tree_path $port [string range $type 0 2] [lindex $table 1]]
      } elseif { $measured && $kind eq "check" } {
        set new [check_margin $port [lindex $table 1] [get_clocks $related] \
                   [expr { $type eq "setup_rising" ? "max" : "min" }]]
        set new [expr { $new eq "" ? "" : [format "%.5f" $new] }]
      } elseif { $measured } {
        set new [output_delays $port [lindex $table 1] [get_clocks $related] $loads [split $value ","] $::delay_bound]
      }
      if { $new ne "" } {
        set line "$head$new$tail"
        incr replaced
      } elseif { $measured } {
        error "no timed path for the $type arc of $pin ($table)"
      }
    } elseif { $kind eq "delay" && [regexp {^(\s*capacitance\s*:\s*)\S+;} $line -> head]
               && [get_ports -quiet $pin] ne "" && [get_property [get_ports $pin] direction] eq "output" } {
      set line "${head}0.0000;"
    } elseif { $kind eq "delay" && [regexp {^(\s*capacitance\s*:\s*)(\S+);} $line -> head value]
               && [get_ports -quiet $pin] ne "" && [get_property [get_ports $pin] direction] eq "input" } {
      # The written capacitance holds the SDC's own load on the port
      # (20 fF), which the parent counts again with its own wire
      set line [format "%s%.4f;" $head [expr { $value - [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]] }]]
    }
    lappend out $line
  }
  puts "VIEW $::level $kind arcs measured: $replaced"
  if { $replaced == 0 } {
    error "no $kind arc of the model was measured again"
  }
  return $out
}

set lines [rewrite $lines check]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -net_delay  1.0
set lines [rewrite $lines delay]


set stream [open $::env(VIEW_FILE) w]
puts -nonewline $stream [join $lines "\n"]
close $stream
file delete $nominal
puts "VIEW $level liberty $corner $::env(VIEW_FILE)"
