# ==================================================================
# link.tcl
# One level's netlist and parasitics at one corner
# ==================================================================

set level  $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)

foreach path [list $::env(VIEW_NETLIST) $::env(VIEW_SPEF) {*}$::env(VIEW_LIBERTY)] {
  if { ![file readable $path] } {
    error "missing input $path"
  }
}

foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}

# The top links each lane copy to the lane's netlist and parasitics, so
# its views describe the hierarchy flat
if { $level eq "fulnek" } {
  foreach path [list $::env(VIEW_LANE_NETLIST) $::env(VIEW_LANE_SPEF)] {
    if { ![file readable $path] } {
      error "missing input $path"
    }
  }
  read_verilog $::env(VIEW_LANE_NETLIST)
}
read_verilog $::env(VIEW_NETLIST)
link_design $level

read_spef $::env(VIEW_SPEF)
if { $level eq "fulnek" } {
  set lanes [get_cells -filter "ref_name == fulnek_lane" *]
  if { [llength $lanes] != 4 } {
    error "expected 4 lane instances in the top netlist, found [llength $lanes]"
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(VIEW_LANE_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
