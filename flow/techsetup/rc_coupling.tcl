# ==================================================================
# rc_coupling.tcl
# Global-route estimate with each net's coupling
# ==================================================================

# Sourced once the design, the SDC and rc_layers.tcl are loaded. Then
#   estimate_coupled_parasitics WORK_DIR ?FAULT_SCALE?
# replaces the session's parasitics with the coupling-aware estimate.

set ::rc_coupling_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------
# Route usage
# ------------------------------------------------------------------

# The global router's capacity and usage of every gcell and layer, and
# every net's route guides, for rc_coupling.py
proc write_route_usage { file_name } {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if { $grid eq "NULL" } {
        error "rc_coupling.tcl: the database holds no gcell grid, so no global route"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set out [open $file_name w]
    puts $out "grid_x [join $xs ,]"
    puts $out "grid_y [join $ys ,]"

    foreach layer [[ord::get_db_tech] getLayers] {
        if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 } continue
        puts $out "layer [$layer getName] [$layer getDirection]"
        for { set i 0 } { $i < [llength $xs] } { incr i } {
            set row {}
            for { set j 0 } { $j < [llength $ys] } { incr j } {
                lappend row "[$grid getCapacity $layer $i $j]/[$grid getUsage $layer $i $j]"
            }
            puts $out "cell [$layer getName] $i [join $row ,]"
        }
    }

    set guides 0
    foreach net [$block getNets] {
        if { [$net getSigType] ni {SIGNAL CLOCK} } continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $out "guide [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            incr guides
        }
    }
    close $out
    if { $guides == 0 } {
        error "rc_coupling.tcl: no net has a route guide"
    }
}

# ------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------

proc estimate_coupled_parasitics { work_dir { fault_scale 1.0 } } {
    file mkdir $work_dir
    set python [expr { [info exists ::env(RC_PYTHON)] ? $::env(RC_PYTHON) : "python3" }]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    write_route_usage $work_dir/usage.txt

    # The tool's estimate on the per-layer table, at the corner scales of
    # rc_layers.tcl. The table is read at global level, since flow hooks
    # are sourced inside a procedure.
    uplevel #0 [list source [file join $::rc_coupling_dir rc_layers.tcl]]
    set corners {}
    foreach corner [sta::scenes] {
        set scale $::rc_scale_max
        if { [regexp -nocase {fast|min|ff|bc} $corner] } { set scale $::rc_scale_min }
        if { [regexp -nocase {typ|nom|tt|tc} $corner] } { set scale 1.0 }
        foreach { layer resistance capacitance } $::rc_layers {
            set_layer_rc -layer $layer -resistance [expr { $resistance * $fault_scale }] \
                -capacitance [expr { $capacitance * $scale * $fault_scale }] -corner $corner
        }
        foreach { via resistance } $::rc_vias {
            set_layer_rc -via $via -resistance [expr { $resistance * $fault_scale }] -corner $corner
        }
        lappend corners $corner $scale
    }
    estimate_parasitics -global_routing -spef_file $work_dir/table.spef

    # Each net's route segments moved to the coupling model, then read back
    foreach { corner scale } $corners {
        set table_spef $work_dir/table.spef
        if { [llength [sta::scenes]] > 1 } { set table_spef $work_dir/table_$corner.spef }
        exec $python [file join $::rc_coupling_dir rc_coupling.py] scale --usage $work_dir/usage.txt \
            --spef $table_spef --dbu $dbu --scale [expr { $scale * $fault_scale }] \
            --out $work_dir/coupled_$corner.spef >@ stdout 2>@ stderr
        if { [llength [sta::scenes]] > 1 } {
            read_spef -corner $corner $work_dir/coupled_$corner.spef
        } else {
            read_spef $work_dir/coupled_$corner.spef
        }
    }
}
