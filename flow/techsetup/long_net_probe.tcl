# ==================================================================
# long_net_probe.tcl
# Driver and routed length per layer of the listed nets
# ==================================================================

# Reads the routed database PROBE_ODB and, for each net named in
# PROBE_NETS (one a line), writes to PROBE_OUT the driving instance, its
# master, and the net's routed centre-line length on each routing layer
# in um. A net driven by a port gives the port's name and master PORT.

read_db $::env(PROBE_ODB)
source [file join [file dirname [info script]] .. common routed_length.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" } { lappend layers [$layer getName] }
}

proc layer_lengths { net } {
  set lengths [dict create]
  foreach name $::layers { dict set lengths $name 0 }
  dict for { layer length } [fulnek_routed_layer_lengths $net] {
    dict incr lengths $layer $length
  }
  return $lengths
}

set names [split [string trim [read [open $::env(PROBE_NETS)]]] "\n"]
set out [open $::env(PROBE_OUT) w]
puts $out [join [concat net driver master $layers] \t]
set missing 0
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "PROBE net $name is not in the database"
    incr missing
    continue
  }
  set driver ""
  set master ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  if { $driver eq "" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set driver [$bterm getName]
        set master PORT
      }
    }
  }
  set row [list $name $driver $master]
  set lengths [layer_lengths $net]
  foreach layer $layers {
    lappend row [format "%.2f" [expr { double([dict get $lengths $layer]) / $dbu }]]
  }
  puts $out [join $row \t]
}
close $out
puts "PROBE wrote [expr { [llength $names] - $missing }] nets, $missing missing"
if { $missing } {
  error "long_net_probe.tcl: $missing nets of PROBE_NETS are not in $::env(PROBE_ODB)"
}
