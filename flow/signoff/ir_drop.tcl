# ==================================================================
# ir_drop.tcl
# Static drop of one level, and both levels' sum per rail
# ==================================================================

set level  $::env(IR_LEVEL)
set corner $::env(IR_CORNER)
set supply $::env(IR_SUPPLY)
set out    $::env(IR_OUT)
set saif   $::env(IR_SAIF)
set scope  $::env(IR_SCOPE)
set lanes  $::env(IR_LANES)
set fault  [expr { [info exists ::env(IR_FAULT)] ? $::env(IR_FAULT) : "" }]

foreach path [list $::env(IR_ODB) $::env(IR_SPEF) $::env(IR_SDC) $saif {*}$::env(IR_LIBERTY)] {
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

proc total_power {} {
  return [lindex [sta::design_power [sta::cmd_scene]] 3]
}

# Read the workload's activity under one scope, and stop with a miss
# when it names far fewer pins than the level has flops, since power
# would then rest on the default activity again
proc read_activity { saif scope label } {
  read_saif -scope $scope $saif
  sta::redirect_string_begin
  report_activity_annotation
  set report [sta::redirect_string_end]
  if { ![regexp -line {^saif\s+(\d+)$} $report -> annotated] } {
    utl::error FLW 968 "No SAIF count in the annotation report of $label"
  }
  set flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" *]]
  set least [expr { int(0.85 * $flops) }]
  set status [expr { $flops > 0 && $annotated >= $least ? "PASS" : "MISS" }]
  puts [format "IR annotation %-8s %s: %d pins from the workload, at least %d (85%% of %d flops)  %s" \
          $label $scope $annotated $least $flops $status]
  if { $status ne "PASS" } {
    exit 2
  }
  return $annotated
}

# Default activity: the timer's activity on the inputs, propagated
# through the logic, as in the flow's own final report
set default_power [total_power]

# ------------------------------------------------------------------
# Lane: its own drop, fed at its TopMetal1 pins
# ------------------------------------------------------------------

if { $level eq "lane" } {
  set result [dict create default_power $default_power]
  dict for {net volts} $rails {
    analyze_rail $net $volts $corner $out/lane.default.$net.csv
    set drop [worst_drop $out/lane.default.$net.csv $volts]
    dict set result default_$net $drop
    puts [format "IR lane  %-4s default activity  power %7.2f mW  worst drop %7.3f mV (%.3f%%)" \
            $net [expr { $default_power * 1e3 }] [expr { $drop * 1e3 }] [expr { 100.0 * $drop / $supply }]]
  }

  # Each copy's power from its own activity
  set heaviest ""
  foreach lane $lanes {
    set lane_scope $scope/$lane
    if { $fault eq "top_scope" } {
      set lane_scope $scope
      puts "Fault: the lane reads the top scope $scope"
    } elseif { $fault ne "" } {
      utl::error FLW 966 "Unknown fault $fault"
    }
    set annotated [read_activity $saif $lane_scope $lane]
    set power [total_power]
    dict set result power_$lane $power
    dict set result annotated_$lane $annotated
    puts [format "IR lane  %-8s workload power %7.2f mW" $lane [expr { $power * 1e3 }]]
    if { $heaviest eq "" || $power > [dict get $result power_$heaviest] } {
      set heaviest $lane
    }
  }

  # The drop inside a lane is taken at the heaviest copy's activity
  read_activity $saif $scope/$heaviest $heaviest
  set power [total_power]
  dict set result heaviest $heaviest
  dict for {net volts} $rails {
    analyze_rail $net $volts $corner $out/lane.$net.csv
    set drop [worst_drop $out/lane.$net.csv $volts]
    dict set result $net $drop
    puts [format "IR lane  %-4s workload of %s  power %7.2f mW  worst drop %7.3f mV (%.3f%%)" \
            $net $heaviest [expr { $power * 1e3 }] [expr { $drop * 1e3 }] [expr { 100.0 * $drop / $supply }]]
  }

  set stream [open $out/lane.txt w]
  dict for {key value} $result {
    puts $stream "$key $value"
  }
  close $stream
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
set keys [list default_power heaviest]
foreach net [dict keys $rails] {
  lappend keys $net default_$net
}
foreach lane $lanes {
  lappend keys power_$lane
}
foreach key $keys {
  if { ![dict exists $lane_result $key] } {
    utl::error FLW 965 "No $key in $out/lane.txt"
  }
}

set scale 1
if { $fault eq "heavy_lanes" } {
  set scale 1000
  puts "Fault: every lane draws 1000 times its power"
} elseif { $fault ne "" } {
  utl::error FLW 966 "Unknown fault $fault"
}

# The solver joins every supply shape of a lane in one terminal node and
# draws the lane's current there, so that node is the lowest point of the
# lane's pins and its voltage bounds the drop at each of them
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fulnek_lane" } {
    lappend found [$inst getName]
  }
}
if { [lsort $found] ne [lsort $lanes] } {
  utl::error FLW 967 "Expected lane instances $lanes, found $found"
}

# Drop at every lane's pins for one set of lane powers: $activity names
# the set in the report, and the lane's own drop is added per rail
proc top_drops { activity lane_powers lane_drops } {
  global rails corner supply out lanes
  dict for {lane power} $lane_powers {
    set_pdnsim_inst_power -inst $lane -power $power -corner $corner
  }
  set drops [dict create]
  dict for {net volts} $rails {
    set csv $out/top.$activity.$net.csv
    analyze_rail $net $volts $corner $csv
    foreach lane [lsort $lanes] {
      dict set drops $net $lane [list [worst_drop $csv $volts $lane] [dict get $lane_drops $net]]
    }
  }
  return $drops
}

proc percent { volts } {
  global supply
  return [expr { 100.0 * $volts / $supply }]
}

# Default activity, the second bound
set lane_powers [dict create]
set lane_drops [dict create]
foreach lane $lanes {
  dict set lane_powers $lane [dict get $lane_result default_power]
}
dict for {net volts} $rails {
  dict set lane_drops $net [dict get $lane_result default_$net]
}
set bound [top_drops default $lane_powers $lane_drops]
set block_default [expr { $default_power + [llength $lanes] * [dict get $lane_result default_power] }]

# Workload activity, the judged figure
read_activity $saif $scope top
set top_power [total_power]
set lane_powers [dict create]
set lane_sum 0.0
foreach lane $lanes {
  set power [dict get $lane_result power_$lane]
  set lane_sum [expr { $lane_sum + $power }]
  dict set lane_powers $lane [expr { $scale * $power }]
}
dict for {net volts} $rails {
  dict set lane_drops $net [dict get $lane_result $net]
}
set judged [top_drops workload $lane_powers $lane_drops]
set block_workload [expr { $top_power + $lane_sum }]

puts [format "IR power top %7.2f mW + lanes %7.2f mW = block %7.2f mW at the workload" \
        [expr { $top_power * 1e3 }] [expr { $lane_sum * 1e3 }] [expr { $block_workload * 1e3 }]]
puts [format "IR power top %7.2f mW + lanes %7.2f mW = block %7.2f mW at default activity" \
        [expr { $default_power * 1e3 }] [expr { ($block_default - $default_power) * 1e3 }] \
        [expr { $block_default * 1e3 }]]

set limit $::env(IR_LIMIT)
set verdict PASS
dict for {net volts} $rails {
  foreach lane [lsort $lanes] {
    lassign [dict get $bound $net $lane] at_pins lane_drop
    puts [format "IR bound %-4s %s  top %6.3f%% + lane %6.3f%% = %6.3f%% at default activity" $net $lane \
            [percent $at_pins] [percent $lane_drop] [percent [expr { $at_pins + $lane_drop }]]]
  }
  foreach lane [lsort $lanes] {
    lassign [dict get $judged $net $lane] at_pins lane_drop
    set total [percent [expr { $at_pins + $lane_drop }]]
    set status [expr { $total <= $limit ? "PASS" : "MISS" }]
    if { $status ne "PASS" } {
      set verdict MISS
    }
    puts [format "IR %-4s %s  top %6.3f%% + lane %6.3f%% = %6.3f%% (at most %.2f%%)  %s" $net $lane \
            [percent $at_pins] [percent $lane_drop] $total $limit $status]
  }
}
if { $verdict ne "PASS" } {
  exit 2
}
