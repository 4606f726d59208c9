# ==================================================================
# ir_drop.tcl
# Static drop of one level, and both levels' sum per rail
# ==================================================================

set level  $::env(IR_LEVEL)
set corner $::env(IR_CORNER)
set supply $::env(IR_SUPPLY)
set out    $::env(IR_OUT)
set fault  [expr { [info exists ::env(IR_FAULT)] ? $::env(IR_FAULT) : "" }]

foreach path [list $::env(IR_ODB) $::env(IR_SPEF) $::env(IR_SDC) {*}$::env(IR_LIBERTY)] {
  if { ![file readable $path] } {
    utl::error FLW 960 "Missing input $path"
  }
}
file mkdir $out

define_corners $corner
foreach liberty $::env(IR_LIBERTY) {
  read_liberty -corner $corner $liberty
}
read_db $::env(IR_ODB)
read_spef $::env(IR_SPEF)
set ::clock_tree_built $::env(IR_CLOCK_TREE)
read_sdc $::env(IR_SDC)
# The flow sets no switching activity, so power comes from the timer's
# default activity on the inputs, propagated through the logic, as in
# the flow's own final report

set rails [dict create VDD $supply VSS 0.0]

# Analyze one rail and write the voltage at every instance terminal
proc analyze_rail { net volts corner csv } {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner
  analyze_power_grid -net $net -corner $corner -voltage_file $csv
}

# Worst offset from the rail's voltage over the terminals in the file,
# or over one instance's terminals when it is named
proc worst_drop { csv volts { instance "" } } {
  set stream [open $csv]
  gets $stream header
  if { $header ne "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    utl::error FLW 961 "Unexpected voltage file header in $csv: $header"
  }
  set worst ""
  while { [gets $stream line] >= 0 } {
    set fields [split $line ,]
    if { $instance ne "" && [lindex $fields 0] ne $instance } {
      continue
    }
    set drop [expr { abs($volts - [lindex $fields end]) }]
    if { $worst eq "" || $drop > $worst } {
      set worst $drop
    }
  }
  close $stream
  if { $worst eq "" } {
    utl::error FLW 962 "No terminal [expr { $instance eq "" ? "" : "of $instance " }]in $csv"
  }
  return $worst
}

# ------------------------------------------------------------------
# Lane: its own drop, fed at its TopMetal1 pins
# ------------------------------------------------------------------

if { $level eq "lane" } {
  set power [lindex [sta::design_power [sta::cmd_scene]] 3]
  set result [open $out/lane.txt w]
  puts $result "power $power"
  dict for {net volts} $rails {
    analyze_rail $net $volts $corner $out/lane.$net.csv
    set drop [worst_drop $out/lane.$net.csv $volts]
    puts $result "$net $drop"
    puts [format "IR lane  %-4s power %7.2f mW  worst drop %7.3f mV (%.3f%%)" \
            $net [expr { $power * 1e3 }] [expr { $drop * 1e3 }] [expr { 100.0 * $drop / $supply }]]
  }
  close $result
  exit 0
}

# ------------------------------------------------------------------
# Top: drop at each lane's pins with the lane's power drawn there
# ------------------------------------------------------------------

if { $level ne "top" } {
  utl::error FLW 963 "IR_LEVEL is lane or top, not $level"
}
if { ![file readable $out/lane.txt] } {
  utl::error FLW 964 "No lane result $out/lane.txt; run the lane level first"
}
set stream [open $out/lane.txt]
set lane_result [dict create {*}[read $stream]]
close $stream
foreach key [list power {*}[dict keys $rails]] {
  if { ![dict exists $lane_result $key] } {
    utl::error FLW 965 "No $key in $out/lane.txt"
  }
}

set lane_power [dict get $lane_result power]
if { $fault eq "heavy_lanes" } {
  set lane_power [expr { 100 * $lane_power }]
  puts "Fault: every lane draws 100 times its power"
} elseif { $fault ne "" } {
  utl::error FLW 966 "Unknown fault $fault"
}

# The solver joins every supply shape of a lane in one terminal node and
# draws the lane's current there, so that node is the lowest point of the
# lane's pins and its voltage bounds the drop at each of them
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fulnek_lane" } {
    lappend lanes [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power -corner $corner
  }
}
if { [llength $lanes] != 4 } {
  utl::error FLW 967 "Expected 4 lane instances, found [llength $lanes]"
}

set limit $::env(IR_LIMIT)
set verdict PASS
dict for {net volts} $rails {
  set csv $out/top.$net.csv
  analyze_rail $net $volts $corner $csv
  set lane_drop [dict get $lane_result $net]
  foreach lane [lsort $lanes] {
    set at_pins [worst_drop $csv $volts $lane]
    set total [expr { 100.0 * ($at_pins + $lane_drop) / $supply }]
    set status [expr { $total <= $limit ? "PASS" : "MISS" }]
    if { $status ne "PASS" } {
      set verdict MISS
    }
    puts [format "IR %-4s %s  top %6.3f%% + lane %6.3f%% = %6.3f%% (at most %.2f%%)  %s" $net $lane \
            [expr { 100.0 * $at_pins / $supply }] [expr { 100.0 * $lane_drop / $supply }] \
            $total $limit $status]
  }
}
if { $verdict ne "PASS" } {
  exit 2
}
