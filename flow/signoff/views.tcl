# ==================================================================
# views.tcl
# One level's netlist or one corner's parasitics
# ==================================================================

set view $::env(SIGNOFF_VIEW)
set out  $::env(SIGNOFF_VIEW_FILE)

if { ![file readable $::env(SIGNOFF_ODB)] } {
  utl::error FLW 950 "Missing database $::env(SIGNOFF_ODB)"
}

# The corner's name sets the capacitance scale of the parasitics
if { $view ne "netlist" } {
  set corner $::env(SIGNOFF_CORNER)
  define_corners $corner
  foreach liberty $::env(SIGNOFF_LIBERTY) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(SIGNOFF_ODB)
set block [ord::get_db_block]

switch $view {
  netlist {
    # Fill, end caps and taps stay out. Antenna diodes stay in, because
    # the extracted nets run through their pins.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if { [$master isFiller] || [string match ENDCAP* [$master getType]]
             || [$master getType] eq "CORE_WELLTAP" } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out
  }
  extract {
    set wires 0
    foreach net [$block getNets] {
      if { [$net getWire] ne "NULL" } {
        incr wires
      }
    }
    if { $wires == 0 } {
      utl::error FLW 951 "No routed wire in $::env(SIGNOFF_ODB), nothing to extract"
    }

    # The technology set-up's capacitance scale for the corner
    source $::env(SIGNOFF_RC_LAYERS)
    set scale [dict get [dict create slow $rc_scale_max fast $rc_scale_min typ 1.0] $corner]

    # The flow's layer RC has overwritten the cut resistance in the
    # database, so every cut layer gets the technology LEF's value back
    set stream [open $::env(SIGNOFF_TECH_LEF)]
    set layer ""
    foreach line [split [read $stream] "\n"] {
      if { [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
        set layer $name
      } elseif { [regexp {^\s*TYPE\s+(\S+)} $line -> type] && $type ne "CUT" } {
        set layer ""
      } elseif { $layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] } {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
    }
    close $stream

    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(SIGNOFF_RC_RULES)
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $out
  }
  estimate {
    source $::env(SIGNOFF_RC_LAYERS)
    estimate_parasitics -placement -spef_file $out
  }
  default {
    utl::error FLW 952 "SIGNOFF_VIEW is netlist, extract or estimate, not $view"
  }
}

if { ![file exists $out] || [file size $out] == 0 } {
  utl::error FLW 953 "Nothing written to $out"
}
puts "VIEW [$block getName] $view [expr { $view eq "netlist" ? "" : $corner }] $out"
