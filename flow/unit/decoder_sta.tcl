# ==================================================================
# decoder_sta.tcl
# Stage timing of the stand-alone lane arithmetic decoder
# ==================================================================

set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out_dir $::env(DECODER_OUT)

read_liberty $liberty
read_verilog $out_dir/decoder.v
link_design fulnek_lane_decoder

# ------------------------------------------------------------------
# Clock and derates
# ------------------------------------------------------------------

create_clock -name clk -period 8.62 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_timing_derate -late 1.05

set_input_delay 0.0 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 0.0 -clock clk [all_outputs]

# ------------------------------------------------------------------
# Stage groups
# ------------------------------------------------------------------

# A register belongs to the stage whose logic drives it: stage 1 ends at
# the stage 2 register, stage 2 at the stage 1 and result registers and
# at the context banks.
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

# Registers are reported by the net their output drives
proc register_name {pin} {
    set cell [get_cells -of_objects $pin]
    return [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
}

group_path -name stage1 -to [registers_driving {stage2_*}]
group_path -name stage2 -to [registers_driving {stage1_* result_* *.stored*}]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 1 -path_group stage1 -fields {net fanout} -digits 3
report_checks -path_delay max -group_path_count 1 -path_group stage2 -fields {net fanout} -digits 3

# One summary line per stage; a stage without paths or with negative
# slack fails the run
set failed 0
foreach group {stage1 stage2} {
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "$group: no timing path found"
        set failed 1
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [register_name [get_property $path startpoint]]
    set end   [register_name [get_property $path endpoint]]
    puts [format "%-8s worst slack %6.3f ns  %s -> %s" $group $slack $start $end]
    if {$slack < 0.0} {
        set failed 1
    }
}
report_wns -digits 3
exit $failed
