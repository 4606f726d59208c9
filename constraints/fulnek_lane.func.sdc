# ==================================================================
# fulnek_lane.func.sdc
# Lane partition constraints, functional mode
# ==================================================================

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
create_clock -name clk -period 8.62 [get_ports clk]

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
# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode off
set_case_analysis 0 [get_ports test_mode]
# Scan data has no effect while scan_en is 0. Holding it keeps the chain
# heads' scan inputs out of functional timing; the shift mode times them.
set_case_analysis 0 [get_ports scan_in*]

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

# Every slc_, in_ and out_ port is registered inside the lane and again
# in the top beside the lane. The lane keeps 60% of the 8.62 ns period
# for its side of the edge, and the top's register, its clock to output
# or setup and the wire across the channel get the other 40%, 3.45 ns.
set lane_inputs  [get_ports -filter "direction == input"  {slc_* in_* out_*}]
set lane_outputs [get_ports -filter "direction == output" {slc_* in_* out_*}]
set_input_delay  -max 3.45 {*}$at_clk $lane_inputs
set_input_delay  -min 0.00 {*}$at_clk $lane_inputs
set_output_delay -max 3.45 {*}$at_clk $lane_outputs
set_output_delay -min 0.00 {*}$at_clk $lane_outputs

# The synchronized core reset comes from the top's reset synchronizer
# with no register at the edge. It gets the same 3.45 ns outside, which
# leaves 5.17 ns for the reset tree inside the lane.
set_input_delay  -max 3.45 {*}$at_clk [get_ports rst_n]
set_input_delay  -min 0.00 {*}$at_clk [get_ports rst_n]

# Scan chains
set_output_delay -max 10.0 {*}$at_clk [get_ports scan_out*]
set_output_delay -min 0.00 {*}$at_clk [get_ports scan_out*]

# ------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------
# The last register of each chain drives its scan output, which nothing
# reads outside scan shift. The shift mode times it.
set_false_path -to [get_ports scan_out*]
