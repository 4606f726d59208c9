# ==================================================================
# physical.tcl
# Netlists and abstract of one level's final database
# ==================================================================

set database $::env(VIEW_ODB)
set out      $::env(VIEW_OUT)
if { ![file readable $database] } {
  utl::error FLW 960 "Missing database $database"
}
read_db $database
set block [ord::get_db_block]
set name  [$block getName]

# Fill, end caps and taps stay out of both netlists. Antenna diodes stay
# in, because the extracted nets run through their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [string match ENDCAP* [$master getType]]
         || [$master getType] eq "CORE_WELLTAP" } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$name.pg.v

# Every used layer is blocked whole; lane_abstract.py then opens it at
# the signal pins
write_abstract_lef -bloat_occupied_layers $out/${name}_closed.lef

foreach file [list $name.v $name.pg.v ${name}_closed.lef] {
  if { ![file exists $out/$file] || [file size $out/$file] == 0 } {
    utl::error FLW 961 "Nothing written to $out/$file"
  }
}
puts "VIEW $name netlists and abstract in $out"
