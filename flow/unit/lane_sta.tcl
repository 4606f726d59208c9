# ==================================================================
# lane_sta.tcl
# Cell count and slow-corner timing of the synthesized lane
# ==================================================================

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(LANE_OUT)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out_dir/lane.v
link_design fulnek_lane

# ------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------

set classes {buffer 0 inverter 0 register 0 clock_gate 0 tie 0 macro 0 logic 0}
foreach cell [get_cells *] {
    set type [get_property [get_lib_cells -of_objects $cell] name]
    switch -glob $type {
        sg13g2_buf_*   { dict incr classes buffer }
        sg13g2_inv_*   { dict incr classes inverter }
        sg13g2_dfrbp*  { dict incr classes register }
        sg13g2_slgcp_* { dict incr classes clock_gate }
        sg13g2_tie*    { dict incr classes tie }
        RM_IHPSG13_*   { dict incr classes macro }
        default        { dict incr classes logic }
    }
}
set summary [open $out_dir/cell_summary.rpt w]
set standard 0
dict for {class count} $classes {
    puts $summary [format "%-12s %7d" $class $count]
    if {$class ne "macro"} {
        incr standard $count
    }
}
puts $summary [format "%-12s %7d" "standard" $standard]
puts $summary [format "%-12s %7d" "no_buffers" [expr {$standard - [dict get $classes buffer]}]]
close $summary

# ------------------------------------------------------------------
# Clock, derates and port budgets
# ------------------------------------------------------------------

create_clock -name clk -period 8.62 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_timing_derate -late 1.05

# The top registers every slc_, in_ and out_ port next to the lane, and
# the lane keeps at least 60% of the period for its side of the edge
set port_inputs [get_ports {slc_* in_* out_credit*}]
set port_outputs [get_ports {slc_done* in_credit* out_valid out_stream out_coeff* out_last}]
set_input_delay 3.45 -clock clk $port_inputs
set_output_delay 3.45 -clock clk $port_outputs
set_input_delay 0.0 -clock clk [get_ports {scan_en test_mode scan_in*}]

# ------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------

# Decoder stages as in the stand-alone run, the rest of the lane apart
proc registers_driving {patterns} {
    set pins {}
    foreach cell [get_cells -filter "ref_name =~ sg13g2_dfrbp*" *] {
        set net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        foreach pattern $patterns {
            if {[string match $pattern $net]} {
                lappend pins [get_pins -of_objects $cell -filter "name == D"]
                break
            }
        }
    }
    return $pins
}

proc register_name {pin} {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_dfrbp* [get_property $cell ref_name]]} {
        return [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
    return [get_full_name $pin]
}

group_path -name decoder_stage1 -to [registers_driving {u_decoder.stage2_*}]
group_path -name decoder_stage2 -to [registers_driving {u_decoder.stage1_* u_decoder.result_* u_decoder.*.stored*}]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
foreach group {decoder_stage1 decoder_stage2 clk} {
    report_checks -path_delay max -group_path_count 1 -path_group $group -fields {net fanout} -digits 3
}

set failed 0
foreach group {decoder_stage1 decoder_stage2 clk} {
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "$group: no timing path found"
        set failed 1
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "%-15s worst slack %6.3f ns  %s -> %s" $group $slack \
        [register_name [get_property $path startpoint]] [register_name [get_property $path endpoint]]]
    if {$slack < 0.0} {
        set failed 1
    }
}
report_tns -digits 3
exit $failed
