# ==================================================================
# post_place.tcl
# SRAM read data buffered at the pins, then the common repair
# ==================================================================

# An SRAM's A_DOUT may carry 64 fF at the slow corner. The read data runs
# as a 64-bit bus along the pin edge, whose neighbours couple far more
# than the layer RC assumes, so the repeater that the resizer put 244 um
# from the pin read 66.1 fF once extracted (closing run T14,
# g_packer[0] A_DOUT[63]). Each read data net that leaves its pin by more
# than the distance below gets a buffer at the pin instead.
set sram_reach_um 60.0
set sram_buffers  0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set reach 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found load_x load_y
      set reach [expr { max($reach, abs($load_x - $pin_x) + abs($load_y - $pin_y)) }]
    }
    if { [ord::dbu_to_microns $reach] <= $sram_reach_um } {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name sram_out_$sram_buffers -net_name sram_out_net_$sram_buffers
    incr sram_buffers
  }
}
puts "SRAM read data buffered at the pins: $sram_buffers nets"

source $::env(FULNEK_FLOW_DIR)/common/post_place.tcl
