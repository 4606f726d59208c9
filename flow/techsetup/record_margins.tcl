# ==================================================================
# record_margins.tcl
# Worst slack of a stage against its margin
# ==================================================================

# Sourced by a flow hook once the stage's parasitics are set, then
#   record_margins STAGE CSV_FILE ?-strict?
# appends one row for each corner of the session. A miss prints
# MARGIN FAIL and, with -strict, stops the flow. A report that cannot
# be made always stops it.

set ::record_margins_dir [file dirname [file normalize [info script]]]
source [file join $::record_margins_dir margins.tcl]

proc record_margins {stage csv_file args} {
    if {[llength $args] > 1 || ($args ne "" && $args ne "-strict")} {
        error "record_margins: usage is record_margins STAGE CSV_FILE ?-strict?"
    }
    if {![dict exists $::stage_margins $stage]} {
        error "record_margins: no margin for stage '$stage' (known: [dict keys $::stage_margins])"
    }
    lassign [dict get $::stage_margins $stage] setup_margin hold_margin
    if {[llength [all_clocks]] == 0} {
        error "record_margins: stage $stage has no clock, so there is no slack to record"
    }

    # Header on a new file
    set fresh [expr {![file exists $csv_file] || [file size $csv_file] == 0}]
    if {[catch {open $csv_file a} channel]} {
        error "record_margins: cannot write $csv_file: $channel"
    }
    if {$fresh} {
        puts $channel "stage,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,setup_margin_ns,hold_margin_ns,result"
    }

    set missed 0
    foreach corner [sta::scenes] {
        set setup [sta::worst_slack -max -scene $corner]
        set tns   [sta::total_negative_slack -max -scene $corner]
        set hold  [sta::worst_slack -min -scene $corner]
        foreach {what value} [list setup $setup hold $hold] {
            if {![string is double -strict $value] || abs($value) > 1e20} {
                close $channel
                error "record_margins: no $what slack at stage $stage, corner $corner (no constrained path)"
            }
        }

        set result pass
        if {$setup < $setup_margin} { set result fail }
        if {$hold_margin ne "-" && $hold < $hold_margin} { set result fail }
        set hold_column ""
        if {$hold_margin ne "-"} { set hold_column [format %.2f $hold_margin] }
        set row [format "%s,%s,%.3f,%.3f,%.3f,%.2f,%s,%s" \
                     $stage $corner $setup $tns $hold $setup_margin $hold_column $result]
        puts $channel $row
        if {$result eq "fail"} {
            set missed 1
            puts "MARGIN FAIL $row"
        } else {
            puts "MARGIN PASS $row"
        }
    }
    close $channel

    if {$missed && "-strict" in $args} {
        error "record_margins: stage $stage misses its margin"
    }
    return [expr {$missed ? "fail" : "pass"}]
}
