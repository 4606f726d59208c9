# ==================================================================
# flat_clock.tcl
# Clock insertion delay and skew across the hierarchy
# ==================================================================

source [file join [file dirname [info script]] flat_session.tcl]
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set spread_limit    $::env(FLAT_SPREAD_LIMIT)

if { !$::clock_tree_built } {
  error "clock figures need a built tree, and FLAT_CLOCK_TREE is 0"
}

# ------------------------------------------------------------------
# Sinks: register and SRAM clock pins
# ------------------------------------------------------------------

# Clock gates are part of the tree, not its sinks. The timer counts the
# SRAMs as registers, and their A_CLK pins are added in case a view does
# not. The BIST clock of every SRAM is tied off.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if { ![string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]] } {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
  dict set sinks [get_full_name $pin] $pin
}
set sinks [dict values $sinks]

# ------------------------------------------------------------------
# Fault: a late clock wire into one lane register
# ------------------------------------------------------------------

if { $fault eq "late_sink" } {
  foreach pin $sinks {
    if { [string match u_lane2/* [get_full_name $pin]] } {
      delay_wire_into $pin 20.0
      break
    }
  }
} elseif { $fault ne "" } {
  error "unknown fault $fault"
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Insertion delay is the late arrival of the rising clock edge at a
# sink, with the SDC's 5% derate, from the clock port. Skew is taken as
# the spread of these arrivals over all sinks of one clock, latest less
# earliest. report_clock_skew is written to the report for reference
# only, because it pairs a late launch with an early capture on every
# path and so adds the derates' spread to the tree's own.
foreach pin $sinks {
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] \
      [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
if { ![info exists arrivals] } {
  error "no clock reaches a register or SRAM clock pin"
}

set report $reports/clock.$corner.rpt
report_clock_skew -setup -digits 3 > $report
report_clock_latency -digits 3 >> $report

set verdict PASS
dict for {clock times} $arrivals {
  set ordered [lsort -real -index 0 $times]
  set latest [lindex $ordered end 0]
  set spread [expr { $latest - [lindex $ordered 0 0] }]
  set status [expr { $latest <= $insertion_limit && $spread <= $spread_limit ? "PASS" : "MISS" }]
  if { $status ne "PASS" } {
    set verdict MISS
  }
  foreach entry [lreverse [lrange $ordered end-2 end]] {
    puts [format "  %-5s latest   %7.3f  %s" $clock {*}$entry]
  }
  foreach entry [lrange $ordered 0 2] {
    puts [format "  %-5s earliest %7.3f  %s" $clock {*}$entry]
  }
  set sum 0.0
  foreach entry $times {
    set sum [expr { $sum + [lindex $entry 0] }]
  }
  puts [format "  %-5s mean     %7.3f" $clock [expr { $sum / [llength $times] }]]
  puts [format "CLOCK %-5s %-4s  sinks %6d  insertion %6.3f ns (at most %.3f)  spread %6.3f ns (at most %.3f)  %s" \
          $clock $corner [llength $times] $latest $insertion_limit $spread $spread_limit $status]
}
if { $verdict ne "PASS" } {
  exit 2
}
