# ==================================================================
# rc_timing.tcl
# Setup WNS and net stage delays at the slow corner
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
# Stage delays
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

# One row for each load of each net: the driver's worst arc into its
# output and the wire delay to that load. A driver without arcs (an input
# port or a tie cell) leaves the driver delay empty.
set units_per_micron [[ord::get_db_block] getDbUnitsPerMicron]
set table [open $::env(RC_DELAYS) w]
puts $table [join {net length_um driver load driver_ns wire_ns} \t]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} {
        puts "RC_TIMING net $name is not in the timing graph"
        continue
    }
    set length [format "%.2f" [expr {double([fulnek_routed_length $net]) / $units_per_micron}]]
    set drivers [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $sta_net -filter "direction == input"] {
        lappend drivers [sta::get_port_pin $port]
    }
    foreach pin $drivers {
        set driver [lindex [$pin vertices] 0]
        set driver_delay ""
        set edges [$driver in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge is_disabled_constant]} continue
            set delay [edge_delay $edge]
            if {$driver_delay eq "" || $delay > $driver_delay} { set driver_delay $delay }
        }
        $edges finish
        set edges [$driver out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "wire"} continue
            set load [get_full_name [[$edge to] pin]]
            set driver_text [expr {$driver_delay eq "" ? "" : [format "%.5f" $driver_delay]}]
            puts $table [format "%s\t%s\t%s\t%s\t%s\t%.5f" $name $length [get_full_name $pin] $load $driver_text [edge_delay $edge]]
        }
        $edges finish
    }
}
close $table
