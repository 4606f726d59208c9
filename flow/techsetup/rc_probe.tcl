# ==================================================================
# rc_probe.tcl
# Per-layer lengths and via counts as the estimator counts them
# ==================================================================

foreach library $::env(RC_LIBERTY) { read_liberty $library }
read_db $::env(RC_ODB)
if {![grt::have_routes]} {
    error "rc_probe.tcl: $::env(RC_ODB) holds no global route"
}

set routing_layers {}
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
    if {[$layer getType] eq "CUT" && [$layer getName] ne "Cont"} { lappend cut_layers [$layer getName] }
}

# Unit probes
# The estimate is linear in every layer's value. With one layer at
# 1 kohm/um and 1 pF/um and all others at zero, each net's total R and C
# in the estimate's SPEF is its length on that layer in um. A via probe
# at 1 kohm gives each net's via count on that cut layer.
proc probe {name} {
    foreach layer $::routing_layers {
        set value [expr {$layer eq $name ? 1.0 : 0.0}]
        set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
    foreach cut $::cut_layers {
        set_layer_rc -via $cut -resistance [expr {$cut eq $name ? 1.0 : 0.0}]
    }
    estimate_parasitics -global_routing -spef_file $::env(RC_PROBE_DIR)/$name.spef
}

foreach name [concat $routing_layers $cut_layers] {
    probe $name
}
puts "RC_PROBE layers $routing_layers"
puts "RC_PROBE dbu [[ord::get_db_block] getDbUnitsPerMicron]"
puts "RC_PROBE cuts $cut_layers"

# Route usage and guides for the coupling fit
if {[info exists ::env(RC_USAGE)]} {
    source [file join [file dirname [file normalize [info script]]] rc_coupling.tcl]
    write_route_usage $::env(RC_USAGE)
}
