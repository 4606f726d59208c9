# ==================================================================
# write_sdc.tcl
# One mode's constraints as signed off
# ==================================================================

source [file join [file dirname [info script]] link.tcl]

# The SDC's reference registers are resolved on the routed clock tree,
# so the written file can be read without the sign-off set-up's scripts
write_sdc -no_timestamp -digits 4 $::env(VIEW_FILE)
puts "VIEW $level sdc $::env(VIEW_FILE)"
