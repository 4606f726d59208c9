# ==================================================================
# scan_replace.tcl
# Mux-D scan flops in place of plain flops
# ==================================================================

proc count_scan_flops { } {
  set scan 0
  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] } {
      incr scan
    } elseif { [string match sg13g2_df* $master] } {
      incr plain
    }
  }
  return [list $scan $plain]
}

lassign [count_scan_flops] scan plain
puts "Flops before scan replacement: $plain plain, $scan scan"

scan_replace

lassign [count_scan_flops] scan plain
puts "Flops after scan replacement: $plain plain, $scan scan"
if { $plain != 0 } {
  utl::error FLW 901 "$plain flops have no scan equivalent"
}

# Scan enable onto every scan flop, scan data held until stitching
source [file join [file dirname [info script]] .. dft scan_swap.tcl]
fulnek_scan_swap
