# ==================================================================
# rc_timing.tcl
# Setup WNS and net delays at the slow corner
# ==================================================================

foreach library $::env(RC_LIBERTY) { read_liberty $library }
read_db $::env(RC_ODB)
source [file join [file dirname [info script]] .. common routed_length.tcl]

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

set ::clock_tree_built 1
if {$::env(RC_PARASITICS) eq "coupled"} {
    # The coupling-aware estimate on the global route
    if {![grt::have_routes]} {
        error "rc_timing.tcl: $::env(RC_ODB) holds no global route"
    }
    source $::env(RC_SDC)
    source $::env(RC_LAYERS)
    source [file join [file dirname $::env(RC_LAYERS)] rc_coupling.tcl]
    estimate_coupled_parasitics $::env(RC_ESTIMATE_DIR) $::env(RC_FAULT_SCALE)
} else {
    # As sign-off sees it, so the SPEF is read ahead of the SDC
    sta::set_path_divider $::env(RC_DIVIDER)
    read_spef $::env(RC_PARASITICS)
    sta::set_path_divider /
    source $::env(RC_SDC)
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "RC_TIMING %s WNS %.4f TNS %.4f" $::env(RC_PARASITICS) $wns $tns]

# ------------------------------------------------------------------
# Net delays
# ------------------------------------------------------------------

# Worst arc delay of a timing edge in ns, over rise, fall, early and late
proc edge_delay {edge} {
    set worst 0.0
    foreach arc [$edge timing_arcs] {
        foreach delay [$edge arc_delays $arc] {
            if {$delay > $worst} { set worst $delay }
        }
    }
    return [expr {$worst * 1e9}]
}

# One row for each load of each net: the delay of the wire edge from the
# driver's output pin to that load, and the net's wire capacitance as the
# delay calculator sees it. Wire delays of a few picoseconds are written to
# 0.1 fs, so that rounding stays far below the 10% that is judged.
set units_per_micron [[ord::get_db_block] getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set table [open $::env(RC_DELAYS) w]
puts $table [join {net length_um driver driver_cell wire_pf load wire_ns} \t]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} {
        puts "RC_TIMING net $name is not in the timing graph"
        continue
    }
    set length [format "%.2f" [expr {double([fulnek_routed_length $net]) / $units_per_micron}]]
    set wire_pf [format "%.6f" [expr {[$sta_net wire_capacitance $scene max] * 1e12}]]
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == output"] {
        lappend drivers $pin [get_property [get_cells -of_objects $pin] ref_name]
    }
    foreach port [get_ports -quiet -of_objects $sta_net -filter "direction == input"] {
        lappend drivers [sta::get_port_pin $port] port
    }
    foreach {pin cell} $drivers {
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "wire"} continue
            set load [get_full_name [[$edge to] pin]]
            puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%.7f" $name $length [get_full_name $pin] $cell \
                             $wire_pf $load [edge_delay $edge]]
        }
        $edges finish
    }
}
close $table
