# ==================================================================
# fulnek_lane.shift.sdc
# Lane partition constraints, scan shift mode
# ==================================================================

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
create_clock -name clk -period 40.00 [get_ports clk]

# The flow reads this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Scan test mode is on; scan_en stays free and timed
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Neighbouring logic
# ------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_inputs]
set_load         0.020                         [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers. Before
# the tree that is the ideal clock edge. After it, at_mean_arrival names
# the register clock pin nearest the mean as -reference_pin, so the
# insertion delay is not charged to the outside path.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Scan enable and chains
set_input_delay  -max 10.0 {*}$at_clk [get_ports {scan_en scan_in*}]
set_input_delay  -min 0.00 {*}$at_clk [get_ports {scan_en scan_in*}]
set_output_delay -max 10.0 {*}$at_clk [get_ports scan_out*]
set_output_delay -min 0.00 {*}$at_clk [get_ports scan_out*]

# Interface to the top, as in the functional mode
set lane_inputs  [get_ports -filter "direction == input"  {slc_* in_* out_*}]
set lane_outputs [get_ports -filter "direction == output" {slc_* in_* out_*}]
set_input_delay  -max 3.45 {*}$at_clk $lane_inputs
set_input_delay  -min 0.00 {*}$at_clk $lane_inputs
set_output_delay -max 3.45 {*}$at_clk $lane_outputs
set_output_delay -min 0.00 {*}$at_clk $lane_outputs

# Synchronized core reset
set_input_delay  -max 3.45 {*}$at_clk [get_ports rst_n]
set_input_delay  -min 0.00 {*}$at_clk [get_ports rst_n]
