# ==================================================================
# long_net_fault.tcl
# Long net with an x1 driver and an unlisted name
# ==================================================================

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster sg13g2_buf_1]
if { $weak eq "NULL" } {
  error "long_net_fault.tcl: sg13g2_buf_1 is not in $::env(FAULT_ODB)"
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return NULL
}

# ------------------------------------------------------------------
# Long net of the agreement
# ------------------------------------------------------------------

# The first listed net driven by a buffer of drive strength 2 or more
set listed [dict create]
set long NULL
foreach name [split [string trim [read [open $::env(FAULT_NETS)]]] "\n"] {
  dict set listed $name 1
  set net [$block findNet $name]
  if { $long ne "NULL" || $net eq "NULL" } continue
  set inst [driver $net]
  if { $inst ne "NULL" && [regexp {^sg13g2_buf_([2-9]|[1-9][0-9])$} [[$inst getMaster] getName]] } {
    set long $net
  }
}
if { $long eq "NULL" } {
  error "long_net_fault.tcl: no net of $::env(FAULT_NETS) has a buffer driver to weaken"
}

# ------------------------------------------------------------------
# Unlisted net to take its name
# ------------------------------------------------------------------

# Driven by a cell of drive strength 2 or more, so that it passes under
# the listed name
set unlisted NULL
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [dict exists $listed [$net getName]] } continue
  set inst [driver $net]
  if { $inst ne "NULL" && [regexp {^sg13g2_\w+_([2-9]|[1-9][0-9])$} [[$inst getMaster] getName]] } {
    set unlisted $net
    break
  }
}
if { $unlisted eq "NULL" } {
  error "long_net_fault.tcl: no unlisted net with a strong driver in $::env(FAULT_ODB)"
}

# ------------------------------------------------------------------
# Weaken, rename and write
# ------------------------------------------------------------------

set inst          [driver $long]
set strong        [[$inst getMaster] getName]
set long_name     [$long getName]
set unlisted_name [$unlisted getName]
$inst swapMaster $weak
$long rename eco1_fault
$unlisted rename $long_name
puts "FAULT net $long_name renamed eco1_fault, its driver [$inst getName] swapped from $strong to sg13g2_buf_1"
puts "FAULT unlisted net $unlisted_name renamed $long_name"
write_db $::env(FAULT_OUT)
