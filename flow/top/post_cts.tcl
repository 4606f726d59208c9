# ==================================================================
# post_cts.tcl
# Tap balance to the lanes, then the common repair
# ==================================================================

source $::env(FULNEK_FLOW_DIR)/top/clock_latency.tcl
source $::env(FULNEK_TECHSETUP)/rc_layers.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay cell ahead of a branch driver's clock input, or undo it
proc delay_insert { driver master { pin A } } {
  set block  [ord::get_db_block]
  set inst   [$block findInst $driver]
  set input  [$inst findITerm $pin]
  set source [$input getNet]
  set name   clk_delay_${driver}_[incr ::fulnek_delay_count]
  set cell   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$cell findITerm A] connect $source
  [$cell findITerm X] connect $net
  $input disconnect
  $input connect $net
  return $cell
}

proc delay_remove { driver cell { pin A } } {
  set input  [[[ord::get_db_block] findInst $driver] findITerm $pin]
  set source [[$cell findITerm A] getNet]
  set net    [$input getNet]
  $input disconnect
  $input connect $source
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# Delay cells ahead of a driver until its input is late by about
# amount. Each kind goes in as many at a time as its measured delay
# allows, and a cell that overshoots is taken out again.
proc delay_branch { driver amount tolerance { pin A } } {
  set goal  [expr { [clock_arrival [get_pins $driver/$pin]] + $amount + $tolerance }]
  set added {}
  foreach master $::env(FULNEK_DELAY_CELLS) {
    set cells {}
    while { 1 } {
      set before [clock_arrival [get_pins $driver/$pin]]
      set step   [expr { [info exists ::fulnek_delay_step($master)] ?
        $::fulnek_delay_step($master) : $goal - $before }]
      set count  [expr { $step > 0 ? int(($goal - $before) / $step) : 0 }]
      if { $count < 1 } {
        break
      }
      for { set index 0 } { $index < $count } { incr index } {
        lappend cells [delay_insert $driver $master $pin]
      }
      estimate_parasitics -placement
      set after [clock_arrival [get_pins $driver/$pin]]
      set ::fulnek_delay_step($master) [expr { ($after - $before) / $count }]
      if { $after <= $goal } {
        continue
      }
      while { [llength $cells] > 0 && [clock_arrival [get_pins $driver/$pin]] > $goal } {
        delay_remove $driver [lindex $cells end] $pin
        set cells [lrange $cells 0 end-1]
        estimate_parasitics -placement
      }
      break
    }
    lappend added {*}[lmap cell $cells { set master }]
  }
  return $added
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# The tree builder gives each gated net a tree of its own, as deep as its
# size needs, so the registers behind a small gate arrive early (top run T12:
# 3.682 to 4.364 ns over the gate taps). Every gate of clk whose registers
# arrive on average before those of the latest gate is delayed at its
# clock input, so that the taps then balance groups of one latency.
set gate_latency [dict create]
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  if { [lsearch -exact [lmap clock [get_property $clock_pin clocks] { get_name $clock }] clk] < 0 } {
    continue
  }
  set sinks [clock_sinks [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
  if { [llength $sinks] == 0 } {
    continue
  }
  dict set gate_latency [[sta::sta_to_db_inst $gate] getName] [lindex [arrival_spread $sinks] 1]
}
set gate_target [tcl::mathfunc::max {*}[dict values $gate_latency]]

# Cells go in for all gates at once, as many of each kind as its delay,
# measured on the first gate that takes it, allows. A gate pushed past the
# target then loses cells until it is back, so that the insertion delay
# does not grow.
set gate_cells [dict create]
set measured   0
foreach master $::env(FULNEK_DELAY_CELLS) {
  foreach gate [lsort -dictionary [dict keys $gate_latency]] {
    set need [expr { $gate_target - [dict get $gate_latency $gate] }]
    if { ![info exists ::fulnek_delay_step($master)] } {
      incr measured [llength [delay_branch $gate $need 0.0 CLK]]
      continue
    }
    set count [expr { int($need / $::fulnek_delay_step($master)) }]
    for { set index 0 } { $index < $count } { incr index } {
      dict lappend gate_cells $gate [delay_insert $gate $master CLK]
    }
  }
  estimate_parasitics -placement
  dict for { gate cells } $gate_cells {
    dict set gate_latency $gate [lindex [arrival_spread [clock_sinks [get_nets -of_objects [get_pins $gate/GCLK]]]] 1]
  }
}
set removed 0
dict for { gate cells } $gate_cells {
  while { [llength $cells] > 0 && [dict get $gate_latency $gate] > $gate_target + 0.02 } {
    set cell [lindex $cells end]
    set master [[$cell getMaster] getName]
    delay_remove $gate $cell CLK
    set cells [lrange $cells 0 end-1]
    dict set gate_latency $gate [expr { [dict get $gate_latency $gate] - $::fulnek_delay_step($master) }]
    incr removed
  }
  dict set gate_cells $gate $cells
}
estimate_parasitics -placement
set total $measured
dict for { gate cells } $gate_cells {
  incr total [llength $cells]
}
puts [format "Clock gates: %d of clk, latest at %.3f ns, %d delay cells, %d taken out again" \
  [dict size $gate_latency] $gate_target $total $removed]

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

# Every lane's registers and every tap's registers are brought to the
# latest branch. The lanes' registers lie behind their own tree, whose
# latency is the mean of the view's min and max clock tree path. The
# delay that all taps of a column need goes ahead of the column buffer,
# where they share it, so that the 5% derate does not act on it twice
# in a path between two of them.
lassign [lane_internal_latency $::env(FULNEK_LANE_VIEW)] internal_min internal_max
set internal [expr { ($internal_min + $internal_max) / 2 }]
set latency {}
foreach { kind driver } [clock_branches] {
  dict set latency $driver [branch_latency $kind $driver $internal]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]
puts [format "Clock balance: lane latency %.3f to %.3f ns, target %.3f ns" \
  $internal_min $internal_max $target]

foreach column [lsort -dictionary [lmap cell [get_cells clk_column_*] { get_full_name $cell }]] {
  set index  [lindex [split $column _] end]
  set need   {}
  dict for { driver value } $latency {
    if { [string match clk_tap_*_$index $driver] } {
      lappend need [expr { $target - $value }]
    }
  }
  if { [llength $need] != 0 } {
    set added [delay_branch $column [tcl::mathfunc::min {*}$need] 0.0]
    puts [format "  %-22s %d shared delay cells %s" $column [llength $added] $added]
  }
}

foreach { kind driver } [clock_branches] {
  set before [branch_latency $kind $driver $internal]
  set added  [delay_branch $driver [expr { $target - $before }] 0.03]
  puts [format "  %-22s %8.3f -> %8.3f ns, %d delay cells %s" $driver $before \
    [branch_latency $kind $driver $internal] [llength $added] $added]
}

source $::env(FULNEK_FLOW_DIR)/common/post_cts.tcl
report_clock_tree cts
