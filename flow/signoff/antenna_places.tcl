# ==================================================================
# antenna_places.tcl
# Macro places of a routed database, to name the antenna check's gates
# ==================================================================

# Writes each block instance (SRAM or lane) of ANTENNA_ODB as a line
# "name master orientation xmin ymin xmax ymax" in micrometres to
# ANTENNA_PLACES.
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set out   [open $::env(ANTENNA_PLACES) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [$master getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  incr count
}
close $out
puts "antenna places: $count blocks of [$block getName] in $::env(ANTENNA_PLACES)"
