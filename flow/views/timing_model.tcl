# ==================================================================
# timing_model.tcl
# Liberty timing model of one level at one corner
# ==================================================================

source [file join [file dirname [info script]] link.tcl]

# One corner a session, since with several loaded the fast model takes
# the slow clock-to-output. The SDC has no driving cell, because one on
# the clock port is counted into every arc.
if { [llength [sta::scenes]] != 1 } {
  error "a timing model is written with exactly one corner loaded"
}

# Each input keeps the transition of the budgets' driving cell, since
# the first stage inside is characterized at that slew alone
source $::env(VIEW_TRANSITIONS)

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
    set slack [get_property $end slack]
    set launch [get_property [lindex [get_property $end points] 0] arrival]
    if { $check eq "max" } {
      return [expr { [get_property $clock period] - $slack - $launch }]
    }
    return [expr { $launch - $slack }]
  }
  return ""
}

# Nominal clock-to-output table of one output edge, moved to the
# session's own arrival at the SDC's load. Setting other loads in turn
# left the timer one load behind, so the model's slope is kept.
proc output_delays { port edge clock loads values } {
  set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay max -group_path_count 1]
  if { [llength $ends] > 0 } {
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
  } else {
    # A scan output is a false path in the functional SDC, so its
    # arrival is read at the port's pin
    set arrival [get_property [sta::get_port_pin $port] arrival_max_$edge]
    if { $arrival eq "" || abs($arrival) > 1e6 } {
      return ""
    }
  }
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
                                            : [lindex $table 0] eq "delay" && $type eq "rising_edge" }]
      if { $measured && $kind eq "check" } {
        set new [check_margin $port [lindex $table 1] [get_clocks $related] \
                   [expr { $type eq "setup_rising" ? "max" : "min" }]]
        set new [expr { $new eq "" ? "" : [format "%.5f" $new] }]
      } elseif { $measured } {
        set new [output_delays $port [lindex $table 1] [get_clocks $related] $loads [split $value ","]]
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
