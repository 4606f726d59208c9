# ==================================================================
# flat_timing.tcl
# Setup and hold across the hierarchy, one mode and corner
# ==================================================================

source [file join [file dirname [info script]] flat_session.tcl]
set mode $::env(FLAT_MODE)

# ------------------------------------------------------------------
# Fault: a late wire inside the last lane copy
# ------------------------------------------------------------------

if { $fault eq "late_wire" } {
  set ends [find_timing_paths -path_delay max -to [get_pins u_lane3/*/D] \
              -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    error "no setup path into a register of u_lane3"
  }
  delay_wire_into [get_property [lindex $ends 0] endpoint] 9.0
} elseif { $fault ne "" } {
  error "unknown fault $fault"
}

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

set report $reports/$mode.$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout input_pin} \
  -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout input_pin} \
  -digits 3 >> $report

proc list_worst { kind side } {
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    puts [format "  %-5s %8.3f  %s -> %s" $kind [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
if { abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6 } {
  error "no constrained setup or hold path in $mode at $corner"
}
set verdict [expr { $setup_wns >= 0.0 && $hold_wns >= 0.0 ? "PASS" : "MISS" }]

list_worst setup max
list_worst hold min
puts [format "FLAT %-5s %-4s  setup WNS %+8.3f TNS %10.3f  hold WNS %+8.3f TNS %10.3f  %s" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
if { $verdict ne "PASS" } {
  exit 2
}
