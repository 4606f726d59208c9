# ==================================================================
# flat_session.tcl
# Top and lane netlists linked flat, with each level's parasitics
# ==================================================================

set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set fault   [expr { [info exists ::env(FLAT_FAULT)] ? $::env(FLAT_FAULT) : "" }]

foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC) {*}$::env(FLAT_LIBERTY)] {
  if { ![file readable $path] } {
    error "missing input $path"
  }
}
file mkdir $reports

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# No lane view is read, so each lane instance links to the lane netlist
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fulnek

set lanes [get_cells -filter "ref_name == fulnek_lane" *]
if { [llength $lanes] != 4 } {
  error "expected 4 lane instances in the top netlist, found [llength $lanes]"
}
foreach lane $lanes {
  if { ![get_property $lane is_hierarchical] } {
    error "[get_full_name $lane] is not linked to the lane netlist"
  }
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# Count the wires that leave a driver pin in the timing graph
proc wire_loads { pin } {
  set vertex [lindex [$pin vertices] end]
  set edges [$vertex out_edge_iterator]
  set count 0
  while { [$edges has_next] } {
    if { [[$edges next] role] eq "wire" } {
      incr count
    }
  }
  $edges finish
  return $count
}

# Every driver with a load must carry parasitics, so a lane copy or a
# level left without them stops the session. Unused inputs and SRAM
# outputs drive nothing and are listed unannotated too.
set annotation $reports/annotation.$::env(FLAT_MODE).$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set lines [split [read $stream] "\n"]
close $stream
set found 0
set missing {}
foreach line $lines {
  if { [regexp {^Found (\d+) (partially )?unannotated drivers} $line] } {
    incr found
  } elseif { [regexp {^ (\S+)$} $line -> name] } {
    set driver [get_pins -quiet $name]
    if { $driver eq "" && [get_ports -quiet $name] ne "" } {
      set driver [sta::get_port_pin [get_ports $name]]
    }
    if { $driver eq "" } {
      error "cannot find the unannotated driver $name"
    }
    if { [wire_loads $driver] > 0 } {
      lappend missing $name
    }
  }
}
if { $found != 2 } {
  error "cannot read the annotation report $annotation"
}
if { [llength $missing] > 0 } {
  error "[llength $missing] drivers with loads have no parasitics, first [lindex $missing 0], see $annotation"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)

# ------------------------------------------------------------------
# Fault injection
# ------------------------------------------------------------------

# Delay the wire into a load pin, to show a check failing on a bad input
proc delay_wire_into { pin delay } {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set driver ""
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] eq "wire" } {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  if { $driver eq "" } {
    error "no wire into [get_full_name $pin]"
  }
  set_assigned_delay -net -from $driver -to $pin $delay
  puts "Fault: wire from [get_full_name $driver] to [get_full_name $pin] delayed by $delay ns"
}
