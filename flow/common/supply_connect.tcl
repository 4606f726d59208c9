# ==================================================================
# supply_connect.tcl
# Supply pins of newly added cells onto the grid nets
# ==================================================================

global_connect
