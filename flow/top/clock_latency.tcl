# ==================================================================
# clock_latency.tcl
# Clock arrivals at the lanes and the top's taps
# ==================================================================

# Rising arrival in ns, the latest over the loaded corners
proc clock_arrival { pin } {
  sta::find_timing 0
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path == "NULL" } {
    utl::error FLW 970 "No clock arrival at [get_full_name $pin]"
  }
  return [expr { [$path arrival] * 1e9 }]
}

# Lane's own latency from its clk pin to its registers, as the timing
# view states it (min and max clock tree path, rising)
proc lane_internal_latency { view } {
  if { ![file readable $view] } {
    utl::error FLW 971 "Lane timing view $view is missing"
  }
  set channel [open $view]
  set text    [read $channel]
  close $channel
  set latency {}
  foreach kind {min max} {
    set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[-0-9.eE+\]+)\"\\)"
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 972 "No ${kind}_clock_tree_path on the lane clk pin in $view"
    }
    lappend latency $value
  }
  return $latency
}

# Register clock pins below a net, through buffers, inverters and
# clock gates. Antenna diodes have no output and the tree builder's
# dummy loads drive no net, so neither is a sink.
proc clock_sinks { net } {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell    [get_cells -of_objects $pin]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if { [llength $outputs] == 0 } {
      continue
    }
    set library_cell [get_lib_cells -of_objects $cell]
    set gated [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]
    if { [get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] } {
      set through [lindex $outputs 0]
    } elseif { [llength $gated] == 1 } {
      set through $gated
    } else {
      lappend sinks $pin
      continue
    }
    set next [$through net]
    if { $next != "NULL" } {
      lappend sinks {*}[clock_sinks $next]
    }
  }
  return $sinks
}

proc arrival_spread { pins } {
  set arrivals [lmap pin $pins { clock_arrival $pin }]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr { $total + $arrival }]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [expr { $total / [llength $arrivals] }] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# Driver of each branch below the H-tree leaves, by kind and lane column
proc clock_branches { } {
  set branches {}
  foreach kind {lane tap_register tap_gate tap_memory} {
    set names [lmap inst [get_cells -quiet clk_${kind}_*] { get_full_name $inst }]
    foreach name [lsort -dictionary $names] {
      lappend branches $kind $name
    }
  }
  return $branches
}

# Mean latency of a branch's registers. A lane adds its own latency to
# the arrival at its clk pin.
proc branch_latency { kind driver internal } {
  set output [get_nets -of_objects [get_pins $driver/X]]
  if { $kind == "lane" } {
    set lane_pins [get_pins -of_objects $output -filter "lib_pin_name == clk"]
    return [expr { [clock_arrival [lindex $lane_pins 0]] + $internal }]
  }
  return [lindex [arrival_spread [clock_sinks $output]] 1]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc report_clock_tree { stage } {
  lassign [lane_internal_latency $::env(FULNEK_LANE_VIEW)] internal_min internal_max
  set report $::env(REPORTS_DIR)/fulnek_clock_$stage.rpt
  set channel [open $report w]
  puts $channel "Clock arrivals after $stage, rising, latest over the corners (ns)"
  puts $channel [format "Lane view %s: internal latency %.3f to %.3f" \
    [file tail $::env(FULNEK_LANE_VIEW)] $internal_min $internal_max]
  puts $channel ""
  puts $channel [format "%-22s %6s %8s %8s %8s" Branch Sinks Min Mean Max]

  set earliest 1e9
  set latest   -1e9
  set lane_arrivals {}
  foreach { kind driver } [clock_branches] {
    set output [get_nets -of_objects [get_pins $driver/X]]
    if { $kind == "lane" } {
      set arrival [clock_arrival [lindex [get_pins -of_objects $output -filter "lib_pin_name == clk"] 0]]
      lappend lane_arrivals $arrival
      set low  [expr { $arrival + $internal_min }]
      set high [expr { $arrival + $internal_max }]
      puts $channel [format "%-22s %6s %8.3f %8s %8.3f   clk pin at %.3f" $driver lane $low "" $high $arrival]
    } else {
      set sinks [clock_sinks $output]
      lassign [arrival_spread $sinks] low mean high
      puts $channel [format "%-22s %6d %8.3f %8.3f %8.3f" $driver [llength $sinks] $low $mean $high]
    }
    set earliest [expr { min($earliest, $low) }]
    set latest   [expr { max($latest, $high) }]
  }

  set pin_spread [expr { [tcl::mathfunc::max {*}$lane_arrivals] - [tcl::mathfunc::min {*}$lane_arrivals] }]
  puts $channel ""
  puts $channel [format "Insertion delay, clk port to the latest register   %8.3f" $latest]
  puts $channel [format "Spread over every clk register, lanes included     %8.3f" [expr { $latest - $earliest }]]
  puts $channel [format "Spread between the lane clk pins                   %8.3f" $pin_spread]
  close $channel

  puts "Clock tree after $stage ([file tail $report]):"
  puts [format "  insertion %.3f ns, spread %.3f ns, lane pins within %.3f ns" \
    $latest [expr { $latest - $earliest }] $pin_spread]
}
