# ==================================================================
# routed_length.tcl
# Routed centre-line length of a net
# ==================================================================

# Length of a net's routed paths on each layer in database units,
# patches left out. A net without detailed routes gives no layer. One
# decoder serves every call, so that a pass over all nets of a block
# creates no object per net.
proc ::fulnek_routed_layer_lengths { net } {
  set lengths [dict create]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $lengths
  }
  if { ![info exists ::fulnek_wire_decoder] } {
    set ::fulnek_wire_decoder [odb::dbWireDecoder]
  }
  set decoder $::fulnek_wire_decoder
  $decoder begin $wire
  set last {}
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
         || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE } {
      set last {}
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last ne "" } {
        set step [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
        dict incr lengths [[$decoder getLayer] getName] $step
      }
      set last $point
    }
  }
  return $lengths
}

# Sum over the layers, zero without wires
proc ::fulnek_routed_length { net } {
  return [tcl::mathop::+ {*}[dict values [::fulnek_routed_layer_lengths $net]]]
}
