# ==================================================================
# port_slews.tcl
# Input transitions that the SDC's driving cells give
# ==================================================================

source [file join [file dirname [info script]] link.tcl]

# The model's tables have no input slew axis, so each input's
# transition under the port budgets' driving cell is written out for
# the model session, which sets it without the driving cell's delay
set stream [open $::env(VIEW_FILE) w]
set count 0
foreach port [get_ports -filter "direction == input" *] {
  foreach bound {max min} {
    foreach edge {rise fall} {
      set slew [get_property $port slew_${bound}_$edge]
      puts $stream [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $bound $slew [get_full_name $port]]
    }
  }
  incr count
}
close $stream
puts "VIEW $level transitions $corner of $count inputs in $::env(VIEW_FILE)"
