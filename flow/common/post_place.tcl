# ==================================================================
# post_place.tcl
# Placed timing repair, report and margin record
# ==================================================================

source $::env(FULNEK_FLOW_DIR)/common/supply_connect.tcl
source $::env(FULNEK_TECHSETUP)/record_stage.tcl

# The stock placement repairs slew and load only. Setup is repaired here
# against the stage's own margin, with ideal clocks, so hold is left to
# the tree.
source $::env(FULNEK_TECHSETUP)/rc_layers.tcl
source $::env(FULNEK_TECHSETUP)/margins.tcl
estimate_parasitics -placement

# Long nets get repeaters and strong drivers, so that less of their stage
# delay sits on the wire's capacitance, which the estimate misses most
# (doc/techsetup.rst, section 3.7). The top's run T8 first showed the need:
# a buffer drove an SRAM data input over 730 um, which the estimate passed
# and extraction read at 0.51 ns of slew (limit 0.476 ns, typical corner).
set repair_margins {}
foreach { variable flag } { SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin } {
  if { [info exists ::env($variable)] } {
    lappend repair_margins $flag $::env($variable)
  }
}
repair_design -max_wire_length $::env(FULNEK_MAX_WIRE_UM) {*}$repair_margins
source $::env(FULNEK_FLOW_DIR)/common/long_nets.tcl
fulnek_long_net_drivers place
estimate_parasitics -placement
# A second round after legalization wins back what the moves cost
# (lane run L11: 0.853 ns after repair, 0.815 ns once legalized)
set place_margin [expr { [lindex [dict get $::stage_margins place] 0] + $::stage_repair_allowance }]
foreach round {1 2} {
  repair_timing_helper -setup -setup_margin $place_margin
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
global_connect

record_stage place
