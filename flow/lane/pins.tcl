# ==================================================================
# pins.tcl
# Lane ports on the north edge, grouped by interface
# ==================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set layer  $::env(FULNEK_PIN_LAYER)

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

proc north_region { names from to } {
  upvar width width
  if { [llength $names] == 0 } {
    utl::error FLW 911 "No lane port in the north region $from-$to"
  }
  set_io_pin_constraint -pin_names $names \
    -region [format "top:%.2f-%.2f" [expr { $from * $width }] [expr { $to * $width }]]
}

# Clock in the middle of the north edge, where the top's tree ends
set tech_layer [[ord::get_db_tech] findLayer $layer]
set pin_width  [ord::dbu_to_microns [$tech_layer getWidth]]
place_pin -pin_name clk -layer $layer -location [list [expr { $width / 2 }] $height] \
  -pin_size [list $pin_width [expr { 4 * $pin_width }]] -force_to_die_boundary

# Interfaces west to east: slice commands, slice bytes, then the
# coefficients and the test controls east of the clock
north_region [ports_like slc_*]                             0.04 0.20
north_region [ports_like in_*]                              0.20 0.47
north_region [ports_like out_*]                             0.53 0.72
north_region [ports_like rst_n scan_* test_mode]            0.76 0.92

# Every signal port must be in one of the groups above
set grouped [concat [ports_like clk slc_* in_* out_* rst_n scan_* test_mode]]
set all     [ports_like *]
if { [llength $grouped] != [llength $all] } {
  set missing {}
  foreach name $all {
    if { $name ni $grouped } {
      lappend missing $name
    }
  }
  utl::error FLW 912 "Lane ports outside every pin group: $missing"
}
