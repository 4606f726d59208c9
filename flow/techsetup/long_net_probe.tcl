# ==================================================================
# long_net_probe.tcl
# Driver and routed length per layer of the listed nets
# ==================================================================

# Reads the routed database PROBE_ODB and, for each net named in
# PROBE_NETS (one a line), writes to PROBE_OUT the driving instance, its
# master, and the net's routed centre-line length on each routing layer
# in um. A net driven by a port gives the port's name and master PORT.
# Rows for every other net but the supplies that is routed over
# PROBE_LONG_UM or more follow the listed ones.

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

proc write_row { out net lengths } {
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
  set row [list [$net getName] $driver $master]
  foreach layer $::layers {
    lappend row [format "%.2f" [expr { double([dict get $lengths $layer]) / $::dbu }]]
  }
  puts $out [join $row \t]
}

# ------------------------------------------------------------------
# Listed nets
# ------------------------------------------------------------------

set names [split [string trim [read [open $::env(PROBE_NETS)]]] "\n"]
set out [open $::env(PROBE_OUT) w]
puts $out [join [concat net driver master $layers] \t]
set missing 0
set listed [dict create]
foreach name $names {
  dict set listed $name 1
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "PROBE net $name is not in the database"
    incr missing
    continue
  }
  write_row $out $net [layer_lengths $net]
}

# ------------------------------------------------------------------
# Long nets that the list lacks
# ------------------------------------------------------------------

# An ECO's new nets and any net that the agreement did not extract still
# get a row, so that the driver rule sees every long net of the database
set threshold [expr { $::env(PROBE_LONG_UM) * $dbu }]
set added 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [dict exists $listed [$net getName]] } continue
  set lengths [layer_lengths $net]
  set total 0
  dict for {layer length} $lengths { incr total $length }
  if { $total >= $threshold } {
    write_row $out $net $lengths
    incr added
  }
}
close $out

puts "PROBE wrote [expr { [llength $names] - $missing }] listed nets, $missing missing, and $added more routed over $::env(PROBE_LONG_UM) um"
if { $missing } {
  error "long_net_probe.tcl: $missing nets of PROBE_NETS are not in $::env(PROBE_ODB)"
}
