# ==================================================================
# clock_tree.tcl
# Clock trunk, H-tree and tap nets of the top
# ==================================================================

set block   [ord::get_db_block]
set halo    [lindex $::env(FULNEK_MACRO_HALO) 1]
set span    $::env(FULNEK_TRUNK_SPAN)
set ::fulnek_clock_buffer [[ord::get_db] findMaster $::env(FULNEK_CLOCK_BUFFER)]
set ::fulnek_tap_buffer   [[ord::get_db] findMaster $::env(FULNEK_TAP_BUFFER)]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# One buffer centred on x y, driven from input_net, driving a new net
proc clock_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $master $name]
  set left  [expr { round(($x - [um [$master getWidth]] / 2) * $unit) }]
  set low   [expr { round(($y - [um [$master getHeight]] / 2) * $unit) }]
  $inst setLocation $left $low
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_out"]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  lappend ::fulnek_tree_nets $output_net
  return $output_net
}

# Repeaters from x0 y0 to x1 y1, a buffer at the far end and at most
# span um apart. Returns the net of the last buffer.
proc clock_run { name x0 y0 x1 y1 input_net span } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set steps  [expr { max(1, int(ceil($length / $span))) }]
  set net    $input_net
  for { set step 1 } { $step <= $steps } { incr step } {
    set x   [expr { $x0 + ($x1 - $x0) * $step / double($steps) }]
    set y   [expr { $y0 + ($y1 - $y0) * $step / double($steps) }]
    set net [clock_buffer "${name}_$step" $::fulnek_clock_buffer $x $y $net]
  }
  return $net
}

proc inst_centre_x { inst } {
  set box [$inst getBBox]
  return [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

set ::fulnek_tree_nets {}

# ------------------------------------------------------------------
# Clock port, lanes and strip
# ------------------------------------------------------------------

set clock_port [$block findBTerm clk]
if { $clock_port == "NULL" } {
  utl::error FLW 960 "No clk port at the top"
}
set clock_net [$clock_port getNet]
set port_box  [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_y    [um [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]

set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "fulnek_lane" } {
    lappend lanes $inst
  } elseif { [string match RM_IHPSG13* $master] } {
    lappend srams $inst
  }
}
set lanes [lsort -command { apply { { a b } {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $lanes]
if { [llength $lanes] != 4 || [llength $srams] != 4 } {
  utl::error FLW 961 "Clock tree needs 4 lanes and 4 SRAMs, found [llength $lanes] and [llength $srams]"
}

set lane_pin_x {}
set lane_top   0
foreach lane $lanes {
  set clock_pin [$lane findITerm clk]
  if { [$clock_pin getNet] != $clock_net } {
    utl::error FLW 962 "[$lane getName]/clk is not on the clk net"
  }
  set box [$clock_pin getBBox]
  lappend lane_pin_x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set lane_top [expr { max($lane_top, [um [$box yMax]]) }]
}

set strip_bottom [expr { $lane_top + $::env(FULNEK_LANE_CHANNEL) }]
set sram_bottom  1e9
foreach sram $srams {
  set sram_bottom [expr { min($sram_bottom, [um [[$sram getBBox] yMin]]) }]
}
set west_lane_x [um [[[lindex $lanes 0] getBBox] xMin]]

# Trunk and tree run through the middle of the strip's logic under the SRAMs
set tree_y   [expr { ($strip_bottom + $sram_bottom - $halo) / 2 }]
set trunk_x  [expr { ($west_lane_x - $halo) / 2 }]
set centre_x [expr { ([lindex $lane_pin_x 0] + [lindex $lane_pin_x end]) / 2 }]
puts [format "Clock trunk: x %.2f from y %.2f, strip at y %.2f, tree centre %.2f %.2f" \
  $trunk_x $port_y $tree_y $centre_x $tree_y]

# ------------------------------------------------------------------
# Sinks of the port, taken off before the trunk is built
# ------------------------------------------------------------------

set sinks {}
foreach iterm [$clock_net getITerms] {
  if { [[$iterm getInst] getMaster] != [[lindex $lanes 0] getMaster] } {
    lappend sinks $iterm
  }
}

# ------------------------------------------------------------------
# Trunk: north in the west margin, east along the strip
# ------------------------------------------------------------------

set net [clock_buffer clk_trunk_0 $::fulnek_clock_buffer $trunk_x $port_y $clock_net]
set net [clock_run clk_trunk_north $trunk_x $port_y $trunk_x $tree_y $net $span]
set net [clock_run clk_trunk_east $trunk_x $tree_y $centre_x $tree_y $net $span]

# ------------------------------------------------------------------
# H-tree: halves of the lane row down to one lane a leaf
# ------------------------------------------------------------------

proc htree { name net x y xs span } {
  if { [llength $xs] == 1 } {
    return [list [list $net $x]]
  }
  set half   [expr { [llength $xs] / 2 }]
  set leaves {}
  foreach side [list [lrange $xs 0 [expr { $half - 1 }]] [lrange $xs $half end]] suffix {w e} {
    set to_x   [expr { ([lindex $side 0] + [lindex $side end]) / 2 }]
    set branch [clock_run "${name}$suffix" $x $y $to_x $y $net $span]
    lappend leaves {*}[htree "${name}$suffix" $branch $to_x $y $side $span]
  }
  return $leaves
}

set leaves [htree clk_htree_ $net $centre_x $tree_y $lane_pin_x $span]

# ------------------------------------------------------------------
# Leaves: lane driver, column buffer and taps
# ------------------------------------------------------------------

# Each leaf drives its lane's clk pin from just above the lane's halo,
# and a column buffer for the top's own sinks nearest that lane. The
# column buffer feeds up to three taps: flops, clock gates, whose own
# trees add a level, and SRAMs. The tree builder would clock an SRAM on
# the flops' tap early, since it gives macros a shorter tree of their
# own. A tap is made when its first sink is found.
proc tap_net { kind index } {
  set name clk_tap_${kind}_$index
  if { ![info exists ::fulnek_taps($name)] } {
    lassign $::fulnek_columns($index) column_net column_x column_y
    set offset [dict get {register -15 gate 15 memory 0} $kind]
    set ::fulnek_taps($name) [clock_buffer $name $::fulnek_tap_buffer \
      [expr { $column_x + $offset }] [expr { $column_y + 10 }] $column_net]
  }
  return $::fulnek_taps($name)
}

set leaf_index 0
foreach leaf $leaves lane $lanes {
  lassign $leaf leaf_net leaf_x
  set column_net [clock_buffer clk_column_$leaf_index $::fulnek_clock_buffer \
    $leaf_x [expr { $tree_y + 10 }] $leaf_net]
  set ::fulnek_columns($leaf_index) [list $column_net $leaf_x [expr { $tree_y + 10 }]]
  set lane_net [clock_buffer clk_lane_$leaf_index $::fulnek_clock_buffer \
    $leaf_x [expr { $lane_top + $halo + 2 }] $leaf_net]
  [$lane findITerm clk] disconnect
  [$lane findITerm clk] connect $lane_net
  incr leaf_index
}

# Every sink joins a tap of the nearest lane column
foreach iterm $sinks {
  set inst    [$iterm getInst]
  set x       [inst_centre_x $inst]
  set nearest 0
  for { set index 1 } { $index < [llength $lane_pin_x] } { incr index } {
    if { abs($x - [lindex $lane_pin_x $index]) < abs($x - [lindex $lane_pin_x $nearest]) } {
      set nearest $index
    }
  }
  $iterm disconnect
  if { [$inst findITerm GCLK] != "NULL" } {
    $iterm connect [tap_net gate $nearest]
  } elseif { [[$inst getMaster] isBlock] } {
    $iterm connect [tap_net memory $nearest]
  } else {
    $iterm connect [tap_net register $nearest]
  }
}
set tap_nets {}
puts "Clock sinks moved to the taps: [llength $sinks]"
foreach name [lsort -dictionary [array names ::fulnek_taps]] {
  set tap $::fulnek_taps($name)
  lappend tap_nets $tap
  puts [format "  %-20s %5d sinks" $name [expr { [llength [$tap getITerms]] - 1 }]]
}

# ------------------------------------------------------------------
# Trunk and tree wires
# ------------------------------------------------------------------

# Twice the width and spacing on Metal5, where the trunk and the tree
# run east and west, halves their resistance. The short nets to the
# lane pins and taps keep the default rule, since the lane's pin can
# only be reached at the default width.
set ndr_rule {Metal1:Metal4 *1 Metal5 *2 TopMetal1:TopMetal2 *1}
create_ndr -name clock_trunk -width $ndr_rule -spacing $ndr_rule
foreach tree_net $::fulnek_tree_nets {
  if { [string match clk_trunk_* [$tree_net getName]] || [string match clk_htree_* [$tree_net getName]] } {
    assign_ndr -ndr clock_trunk -net [$tree_net getName]
  }
}

# ------------------------------------------------------------------
# Nets for the tree builder
# ------------------------------------------------------------------

# The taps, pclk and every gated clock. A gated net left out of this
# list gets no tree at all.
set clock_nets [lmap tap $tap_nets { $tap getName }]
set pclk_port [$block findBTerm pclk]
if { $pclk_port == "NULL" || [$pclk_port getNet] == "NULL" } {
  utl::error FLW 963 "No pclk net at the top"
}
lappend clock_nets [[$pclk_port getNet] getName]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated != "NULL" && [$gated getNet] != "NULL" } {
    lappend clock_nets [[$gated getNet] getName]
  }
}
puts "Tree builder nets: [llength $clock_nets]"

# The tree builder splits its net list at spaces and takes each name
# as the database holds it, escapes included
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $clock_nets " "]]
