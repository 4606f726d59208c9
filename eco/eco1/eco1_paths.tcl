# ==================================================================
# eco1_paths.tcl
# Timing of the paths that ECO 1 changes
# ==================================================================

source [file join [file dirname [info script]] .. signoff flat_session.tcl]

# Setup and hold into the DONE_COUNT and DONE_LAST registers and the
# clock gate's enable, from the flat session of one database
set ends [concat \
  [get_pins -quiet {u_apb.done_count*/D u_apb.done_tag*/D u_apb.done_status*/D}] \
  [get_pins -quiet u_apb.u_done_gate.u_cell/GATE]]
if { [llength $ends] != 28 } {
  error "expected 28 ECO endpoints, found [llength $ends]"
}

set report $reports/eco1_paths.$::env(FLAT_MODE).$corner.rpt
report_checks -path_delay max -to $ends -fields {slew capacitance fanout input_pin} -digits 3 > $report
report_checks -path_delay min -to $ends -fields {slew capacitance fanout input_pin} -digits 3 >> $report

foreach side {max min} {
  foreach pin $ends {
    set path [find_timing_paths -path_delay $side -to $pin]
    set slack [expr { [llength $path] ? [get_property [lindex $path 0] slack] : "none" }]
    puts [format "ECO PATH %-3s %-40s %s" [expr { $side eq "max" ? "setup" : "hold" }] [get_full_name $pin] $slack]
  }
}
