# ==================================================================
# synth_blackbox.tcl
# Lane instances as plain black-box cells
# ==================================================================

# The lane's black box keeps a parameter from its RTL, which the
# netlist would then carry on every lane instance. The timer's Verilog
# reader takes no parameters, and the hardened lane has none, so it is
# taken off the instances.
setparam -unset s t:fulnek_lane
