# ==================================================================
# post_floorplan.tcl
# Supply check and margin record after the grid
# ==================================================================

# Every supply pin must sit on a grid net
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supply
    }
  }
}
if { $open_supply != 0 } {
  utl::error FLW 920 "$open_supply supply pins are unconnected"
}

source $::env(FULNEK_TECHSETUP)/record_stage.tcl
record_stage floorplan
