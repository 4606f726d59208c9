# ==================================================================
# port_timing.tcl
# Worst port slack per interface, netlist or timing model
# ==================================================================

set level  $::env(VIEW_LEVEL)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set side   $::env(VIEW_SIDE)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

if { $side eq "netlist" } {
  source [file join [file dirname [info script]] link.tcl]

  # The budgets' reference register, early and late, for the model's
  # wrapper, which has no register of its own to refer to
  foreach entry [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($entry)
    puts [format "REFERENCE %s %.4f %.4f %s" [lindex [split $entry ,] 0] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
} elseif { $side eq "model" } {
  foreach path [list $::env(VIEW_MODEL) $::env(VIEW_NETLIST) {*}$::env(VIEW_LIBERTY)] {
    if { ![file readable $path] } {
      error "missing input $path"
    }
  }

  # The wrapper takes the level's ports from its netlist and places the
  # model as its only cell
  set stream [open $::env(VIEW_NETLIST)]
  set declarations {}
  set names {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name] } {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif { [llength $names] > 0 } {
      break
    }
  }
  close $stream
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(VIEW_REPORTS)/${level}_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${level}_wrapper ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $level u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream

  foreach liberty $::env(VIEW_LIBERTY) {
    read_liberty $liberty
  }
  read_liberty $::env(VIEW_MODEL)
  read_verilog $wrapper
  link_design ${level}_wrapper

  # The budgets count from the mean clock arrival at the level's
  # registers, which the model hides. They are read from the ideal
  # clock edge first, then moved by the reference register's arrival
  # from the netlist session, late for -max and early for -min on
  # inputs and outputs alike, as the timer takes a reference pin.
  set ::clock_tree_built 0
  read_sdc $::env(VIEW_SDC)
  set reference [dict create]
  foreach {clock early late} $::env(VIEW_REFERENCE) {
    dict set reference $clock [dict create min $early max $late]
  }
  set budgets $::env(VIEW_REPORTS)/$level.$mode.$corner.budgets.sdc
  write_sdc -no_timestamp -digits 4 $budgets
  set stream [open $budgets]
  set delays {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (.*) (\[get_ports .*\])$} $line \
            -> kind value clock options ports] } {
      lappend delays [list $kind $value $clock $options $ports]
    }
  }
  close $stream
  if { [llength $delays] == 0 } {
    error "no port delay to move in $budgets"
  }
  foreach delay $delays {
    lassign $delay kind value clock options ports
    eval unset_${kind}_delay -clock [list [get_clocks $clock]] $ports
  }
  foreach delay $delays {
    lassign $delay kind value clock options ports
    if { ![regexp -- {-(min|max)\M} $options -> bound] } {
      error "port delay without -min or -max in $budgets: $delay"
    }
    if { ![dict exists $reference $clock] } {
      error "no reference arrival for clock $clock"
    }
    set shift [dict get $reference $clock $bound]
    if { $kind eq "output" } {
      set shift [expr { -$shift }]
    }
    eval set_${kind}_delay [expr { $value + $shift }] -clock [list [get_clocks $clock]] $options $ports
  }
  set_propagated_clock [all_clocks]

  # The shift SDC bounds crossings from lists of registers, which here
  # name the model itself and would bound every arc it has
  foreach clock [all_clocks] {
    unset_path_exceptions -from [get_cells u_block] -to $clock
  }

  # The SDC's derates stay: the model's delay arcs are nominal, and its
  # setup and hold arcs hold the level's OCV already
} else {
  error "VIEW_SIDE is netlist or model, not $side"
}

# ------------------------------------------------------------------
# Worst slack per interface
# ------------------------------------------------------------------

proc worst_path { direction ports check } {
  set from_to [expr { $direction eq "in" ? "-from" : "-to" }]
  set paths [find_timing_paths $from_to $ports -path_delay $check -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

set interfaces [dict get {
  fulnek      {axi m_axi_* apb apb_* irq irq pic_done pic_done_*}
  fulnek_lane {slice slc_* input in_* output out_* reset rst_n}
} $level]

foreach {interface pattern} $interfaces {
  foreach direction {in out} {
    set ports [get_ports -quiet -filter "direction == [expr { $direction eq "in" ? "input" : "output" }]" $pattern]
    if { [llength $ports] == 0 } {
      continue
    }
    foreach check {max min} {
      set path [worst_path $direction $ports $check]
      if { $path eq "" } {
        puts [format "PORTS %-11s %-7s %-5s %-4s %-8s %-3s %-5s %9s" $level $side $mode $corner \
                $interface $direction [expr { $check eq "max" ? "setup" : "hold" }] none]
        continue
      }
      puts [format "PORTS %-11s %-7s %-5s %-4s %-8s %-3s %-5s %9.4f  %s -> %s" $level $side $mode $corner \
              $interface $direction [expr { $check eq "max" ? "setup" : "hold" }] [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
