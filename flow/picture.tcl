# ==================================================================
# picture.tcl
# DEF of a placed database for the layout picture
# ==================================================================

read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)

# Spare groups, outlined in the picture
if { [info exists ::env(PICTURE_MARKS)] } {
  set block  [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> group] } {
      dict lappend groups $group [$inst getBBox]
    }
  }
  set marks [open $::env(PICTURE_MARKS) w]
  dict for { group boxes } $groups {
    set x0 [[lindex $boxes 0] xMin]
    set y0 [[lindex $boxes 0] yMin]
    set x1 [[lindex $boxes 0] xMax]
    set y1 [[lindex $boxes 0] yMax]
    foreach box $boxes {
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    puts $marks [format "%s %.3f %.3f %.3f %.3f" $group [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
  close $marks
  puts "Wrote [dict size $groups] spare groups to $::env(PICTURE_MARKS)"
}
