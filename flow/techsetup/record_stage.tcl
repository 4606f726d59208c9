# ==================================================================
# record_stage.tcl
# Stage timing report and margin record
# ==================================================================

source $::env(FULNEK_TECHSETUP)/record_margins.tcl

proc record_stage { stage { parasitics -placement } } {
  # The detailed placer's script loads the platform's RC again, so the
  # technology set-up's values are restored before the estimate
  source $::env(FULNEK_TECHSETUP)/rc_layers.tcl
  estimate_parasitics $parasitics

  # After global routing the margin is judged on the coupling-aware
  # estimate. The stage's repair acted on the per-layer table, whose
  # figures are logged first.
  if { $parasitics eq "-global_routing" } {
    foreach corner [sta::scenes] {
      puts [format "%s %-4s per-layer table setup WNS %8.3f TNS %10.3f  hold WNS %8.3f" $stage $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
    }
    source $::env(FULNEK_TECHSETUP)/rc_coupling.tcl
    estimate_coupled_parasitics $::env(OBJECTS_DIR)/rc_coupling
  }

  # Worst paths at the slow corner, then hold at the fast corner
  set report $::env(REPORTS_DIR)/fulnek_$stage.rpt
  report_checks -path_delay max -scenes slow -group_path_count 20 \
    -fields {fanout capacitance slew input_pin} -digits 3 > $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
  foreach corner [sta::scenes] {
    puts [format "%s %-4s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner]]
  }

  # The margin table holds no floorplan row, so only later stages are recorded
  if { [dict exists $::stage_margins $stage] } {
    record_margins $stage $::env(REPORTS_DIR)/stage_margins.csv
  }
}
