# ==================================================================
# write_views.tcl
# Lane abstract and one corner's timing view
# ==================================================================

# One corner per session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(FULNEK_VIEW_SOURCE)
load_design $source.odb $source.sdc

# Routed views read the final extraction, earlier ones the placement estimate
if { [file exists $::env(RESULTS_DIR)/$source.spef] } {
  read_spef $::env(RESULTS_DIR)/$source.spef
} elseif { $source == "6_final" } {
  utl::error FLW 941 "No extraction $source.spef for the routed views"
} else {
  source $::env(FULNEK_TECHSETUP)/rc_layers.tcl
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 940 "Timing views are written one corner a session, not for $corner"
}

# The model's tables are indexed by input slew, so the SDC's driving
# cells are taken off to keep them out of every arc
set_input_transition 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# The model states the clock tree as its own arc and the top takes it
# off an ideal clock again, so the data arcs must include it: written
# from an ideal clock, every arc came out 4.9 ns short at the top
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name fulnek_lane_$corner \
  $::env(RESULTS_DIR)/fulnek_lane_$corner.lib
# The abstract blocks each used layer whole; the views step then opens it
# at the signal pins (flow/lane/lane_abstract.py) into fulnek_lane.lef
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/fulnek_lane_closed.lef
