# ==================================================================
# check_gpl.tcl
# Constraint, macro and supply checks after global placement
# ==================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures 0
proc fail { message } {
  global failures
  puts "CHECK FAIL $message"
  incr failures
}

# The committed SDC, read as written: scan_log.py fails on any warning
# between the two markers, such as a name that matches nothing
puts "SDC READ BEGIN $::env(FULNEK_SDC)"
read_sdc $::env(FULNEK_SDC)
puts "SDC READ END"
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Endpoints without a timing check, unclocked registers, loops and the
# rest of the timer's own set-up checks
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -no_input_delay \
  -no_output_delay -generated_clocks -multiple_clock]
puts "check_setup returned $clean"

# Macros: placed, fixed, inside the core, on the grid, clear of each other
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  fail "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $inst || [string compare [$other getName] $name] < 0 } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies: every supply pin on a supply net, and each grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -floorplanning -net $net } message] } {
    fail "power grid of $net: $message"
  }
}

if { $failures != 0 } {
  utl::error FLW 950 "$failures checks failed after global placement"
}
puts "CHECK PASS global placement"
