# ==================================================================
# pins.tcl
# Top ports by interface and edge
# ==================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc ports_like { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $args {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc chain_ports { first last } {
  set names {}
  for { set chain $first } { $chain <= $last } { incr chain } {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

proc edge_region { edge names from to } {
  if { [llength $names] == 0 } {
    utl::error FLW 932 "No top port in the $edge region $from-$to"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
}

# Clock at the southwest corner, where the trunk starts up the west margin
set tech_layer [[ord::get_db_tech] findLayer $::env(FULNEK_PIN_LAYER)]
set pin_width  [ord::dbu_to_microns [$tech_layer getWidth]]
place_pin -pin_name clk -layer $::env(FULNEK_PIN_LAYER) -location {0 15.0} \
  -pin_size [list [expr { 4 * $pin_width }] $pin_width] -force_to_die_boundary

# North: AXI in the gap between the write-combining SRAMs
set gap_west 0
set gap_east $width
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set centre [expr { [ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box getDX]] / 2 }]
    if { $centre < $width / 2 } {
      set gap_west [expr { max($gap_west, [ord::dbu_to_microns [$box xMax]]) }]
    } else {
      set gap_east [expr { min($gap_east, [ord::dbu_to_microns [$box xMin]]) }]
    }
  }
}
edge_region top [ports_like m_axi_*] [expr { $gap_west + 20 }] [expr { $gap_east - 20 }]

# West: APB, interrupt and pclk at the strip, scan and reset along the lanes
set strip_bottom [expr { $height - 450 }]
edge_region left [concat [ports_like apb_* irq pclk presetn] [chain_ports 16 16]] \
  $strip_bottom [expr { $height - 40 }]
edge_region left [concat [ports_like rst_n scan_en test_mode] [chain_ports 0 7]] \
  40 [expr { $strip_bottom - 40 }]

# East: picture done at the strip, chains 8 to 15 along the lanes
edge_region right [ports_like pic_done_*] $strip_bottom [expr { $height - 40 }]
edge_region right [chain_ports 8 15] 40 [expr { $strip_bottom - 40 }]

# Every signal port must be in one of the groups above
set grouped [concat clk [ports_like m_axi_* apb_* irq pclk presetn rst_n scan_en test_mode \
  pic_done_*] [chain_ports 0 16]]
set missing {}
foreach name [ports_like *] {
  if { $name ni $grouped } {
    lappend missing $name
  }
}
if { [llength $missing] != 0 } {
  utl::error FLW 933 "Top ports outside every pin group: $missing"
}
