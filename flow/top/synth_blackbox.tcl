# ==================================================================
# synth_blackbox.tcl
# Lane black boxes and registers kept apart
# ==================================================================

# The lane's black box keeps a parameter from its RTL, which the
# netlist would then carry on every lane instance. The timer's Verilog
# reader takes no parameters, and the hardened lane has none, so it is
# taken off the instances.
setparam -unset s t:fulnek_lane

# Registers keep their RTL names, as in the lane. The top's synthesis had
# merged m_axi_rready into m_axi_bready, both set once out of reset (run T8).
source [file join [file dirname [info script]] .. common synth_keep.tcl]
