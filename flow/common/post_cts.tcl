# ==================================================================
# post_cts.tcl
# Timing repair on the built tree
# ==================================================================

# Port delays refer to the mean clock arrival once the tree is built, so
# the SDC is read again before the repair that the flow would otherwise
# make against the ideal-clock budgets
set ::clock_tree_built 1
source $::env(FULNEK_SDC)

# The tree builder can leave a clock buffer over the kit's fanout limit
# of 8 (run L6: 16 at the root of a gated clock's tree). Its loads are
# split west to east into groups of 8, each behind a copy of the buffer.
set fanout_limit 8
set split_count  0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver "NULL"
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads [list [lindex [$iterm getAvgXY] 1] [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if { $driver == "NULL" || [llength $loads] <= $fanout_limit
       || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  set sorted [lsort -integer -index 0 $loads]
  puts "Splitting [llength $loads] loads of clock net [$net getName] into groups of $fanout_limit"
  for { set first 0 } { $first < [llength $sorted] } { incr first $fanout_limit } {
    set pins {}
    foreach load [lrange $sorted $first [expr { $first + $fanout_limit - 1 }]] {
      lassign $load x inst pin
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
    }
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_name clksplit_$split_count -net_name clksplit_net_$split_count
    incr split_count
  }
}
source $::env(FULNEK_TECHSETUP)/rc_layers.tcl
estimate_parasitics -placement

# Input ports' own nets are kept from the repair. A hold delay there sits
# ahead of every path from the port (top run T21: 0.605 ns on all of
# m_axi_awready's setup paths for one short hold path), so it goes on
# the branch that needs it instead.
set port_nets {}
foreach port [all_inputs -no_clocks] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if { $net != "NULL" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}

source $::env(FULNEK_TECHSETUP)/margins.tcl
repair_timing_helper \
  -setup_margin [expr { [lindex [dict get $::stage_margins cts] 0] + $::stage_repair_allowance }]
foreach net $port_nets {
  $net setDoNotTouch 0
}
# Repair buffers on long nets are held to the same drive rule as at placement
source $::env(FULNEK_FLOW_DIR)/common/long_nets.tcl
fulnek_long_net_drivers cts
detailed_placement
check_placement -verbose

source $::env(FULNEK_FLOW_DIR)/common/supply_connect.tcl
source $::env(FULNEK_TECHSETUP)/record_stage.tcl
record_stage cts
