# ==================================================================
# fulnek.shift.sdc
# Top-level constraints, scan shift mode
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk  -period 40.00 [get_ports clk]
create_clock -name pclk -period 40.00 [get_ports pclk]

# The flow reads this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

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
# Scan test bypasses the reset synchronizers; scan_en stays free and timed
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Neighbouring blocks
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
set at_clk  [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# Scan enable, to the registers of both clocks
set_input_delay  -max 10.0 {*}$at_clk            [get_ports scan_en]
set_input_delay  -min 0.00 {*}$at_clk            [get_ports scan_en]
set_input_delay  -max 10.0 {*}$at_pclk -add_delay [get_ports scan_en]
set_input_delay  -min 0.00 {*}$at_pclk -add_delay [get_ports scan_en]

# Scan chains: 0 to 15 on clk, 16 on pclk
set_input_delay  -max 10.0 {*}$at_clk  [get_ports {scan_in[15:0]}]
set_input_delay  -min 0.00 {*}$at_clk  [get_ports {scan_in[15:0]}]
set_output_delay -max 10.0 {*}$at_clk  [get_ports {scan_out[15:0]}]
set_output_delay -min 0.00 {*}$at_clk  [get_ports {scan_out[15:0]}]
set_input_delay  -max 10.0 {*}$at_pclk [get_ports {scan_in[16]}]
set_input_delay  -min 0.00 {*}$at_pclk [get_ports {scan_in[16]}]
set_output_delay -max 10.0 {*}$at_pclk [get_ports {scan_out[16]}]
set_output_delay -min 0.00 {*}$at_pclk [get_ports {scan_out[16]}]

# AXI4 read and write master
set axi_inputs  [get_ports -filter "direction == input"  m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay  -max 3.90 {*}$at_clk  $axi_inputs
set_input_delay  -min 0.00 {*}$at_clk  $axi_inputs
set_output_delay -max 3.90 {*}$at_clk  $axi_outputs
set_output_delay -min 0.00 {*}$at_clk  $axi_outputs

# APB3 slave
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  -max 8.00 {*}$at_pclk $apb_inputs
set_input_delay  -min 0.00 {*}$at_pclk $apb_inputs
set_output_delay -max 8.00 {*}$at_pclk $apb_outputs
set_output_delay -min 0.00 {*}$at_pclk $apb_outputs

# Interrupt
set_output_delay -max 3.40 {*}$at_pclk [get_ports irq]
set_output_delay -min 0.00 {*}$at_pclk [get_ports irq]

# Picture-done handshake
set done_inputs  [get_ports -filter "direction == input"  pic_done_*]
set done_outputs [get_ports -filter "direction == output" pic_done_*]
set_input_delay  -max 3.40 {*}$at_clk  $done_inputs
set_input_delay  -min 0.00 {*}$at_clk  $done_inputs
set_output_delay -max 3.40 {*}$at_clk  $done_outputs
set_output_delay -min 0.00 {*}$at_clk  $done_outputs

# ------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------
# rst_n and presetn are asynchronous to both clocks and, with the
# synchronizers bypassed, reach every register directly. Each is bounded
# from its port to one core period with clock latency ignored.
set_max_delay 8.62 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset assertion is asynchronous, so no hold check applies to it.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk stay asynchronous in shift, and no chain mixes them. The
# bounds start at the registers, not at the clocks, because scan_en is
# timed on both clocks and its 10 ns budget must not be held to the
# crossing bound.
set clk_registers  [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
# Register paths from clk to pclk pass a synchronizer or a handshake
# wrapper, so they are bounded to one core period.
set_max_delay 8.62 -ignore_clock_latency -from $clk_registers  -to [get_clocks pclk]
# The same bound from pclk to clk, for the same reason.
set_max_delay 8.62 -ignore_clock_latency -from $pclk_registers -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, so it is cut both ways,
# for the register crossings and for scan_en's budget on the other clock.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
# Hold from pclk to clk is cut for the same reason (run T8 read -1.72 ns
# from scan_en's pclk budget to clk registers).
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
