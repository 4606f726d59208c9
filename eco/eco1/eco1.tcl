# ==================================================================
# eco1.tcl
# ECO 1 on the routed top, in metal on spare cells
# ==================================================================

# A write to DONE_COUNT clears it, and DONE_LAST loads only on a
# completion. Spare cells take the new logic and nothing is added,
# removed or moved, so only the nets that change are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set fault [expr { [info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : "" }]

# ------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------

proc ::eco_inst { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "ECO: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc ::eco_pin { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm == "NULL" } {
    error "ECO: no pin $name on [$inst getName]"
  }
  return $iterm
}

# The net that logic reads for an input port: behind its input buffer
proc ::eco_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] } {
      return [[eco_pin [$iterm getInst] X] getNet]
    }
  }
  return $net
}

proc ::eco_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

set ::eco_used    [dict create]
set ::eco_touched [dict create]
set ::eco_plan    {}

# The nearest unused spare of a kind to a point; its inputs leave their
# tie nets, which are routed again
proc ::eco_spare { master function x y { from_x "" } { from_y "" } } {
  set best "NULL"
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_r* [$inst getName]] || [[$inst getMaster] getName] ne $master
         || [dict exists $::eco_used [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "ECO: no spare $master left for $function"
  }
  dict set ::eco_used [$best getName] $function
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net != "NULL" } {
      eco_touch $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  lassign [$best getLocation] inst_x inst_y
  if { $from_x ne "" } {
    set best_distance [expr { abs($inst_x - $from_x) + abs($inst_y - $from_y) }]
  }
  lappend ::eco_plan [list [$best getName] $master $function \
    [ord::dbu_to_microns $inst_x] [ord::dbu_to_microns $inst_y] [ord::dbu_to_microns $best_distance]]
  return $best
}

# Spares of one kind for several requests {function x y}. The longest
# distance is kept as short as a matching allows (trial run E1: taking
# the closest pair first left one bit 221 um from its spare, and its x1
# driver's net over 200 um), and each request then takes the closest
# spare of that matching.
proc ::eco_match { request order edges limit visited_name match_name } {
  upvar $visited_name visited
  upvar $match_name match
  foreach candidate [dict get $order $request] {
    if { [dict get $edges $request $candidate] > $limit || [dict exists $visited $candidate] } {
      continue
    }
    dict set visited $candidate 1
    if { ![dict exists $match $candidate]
         || [eco_match [dict get $match $candidate] $order $edges $limit visited match] } {
      dict set match $candidate $request
      return 1
    }
  }
  return 0
}

proc ::eco_spares { master requests } {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_r* [$inst getName]] && [[$inst getMaster] getName] eq $master
         && ![dict exists $::eco_used [$inst getName]] } {
      lappend free $inst
    }
  }
  set edges     [dict create]
  set order     [dict create]
  set distances {}
  foreach request $requests {
    lassign $request function x y
    set ranked {}
    foreach inst $free {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
      dict set edges $function $inst $distance
      lappend ranked [list $distance $inst]
      lappend distances $distance
    }
    dict set order $function [lmap item [lsort -integer -index 0 $ranked] { lindex $item 1 }]
  }

  # Shortest longest distance at which every request is matched
  set distances [lsort -integer -unique $distances]
  set low  0
  set high [expr { [llength $distances] - 1 }]
  set best ""
  while { $low <= $high } {
    set middle [expr { ($low + $high) / 2 }]
    set limit  [lindex $distances $middle]
    set match  [dict create]
    set matched 0
    foreach request $requests {
      set visited [dict create]
      incr matched [eco_match [lindex $request 0] $order $edges $limit visited match]
    }
    if { $matched == [llength $requests] } {
      set best $match
      set high [expr { $middle - 1 }]
    } else {
      set low [expr { $middle + 1 }]
    }
  }
  if { $best eq "" } {
    error "ECO: no spare $master left for [llength $requests] requests"
  }

  set chosen [dict create]
  dict for { inst function } $best {
    foreach request $requests {
      if { [lindex $request 0] eq $function } {
        lassign $request function x y
      }
    }
    lassign [$inst getLocation] inst_x inst_y
    dict set chosen $function [eco_spare $master $function $inst_x $inst_y $x $y]
  }
  return $chosen
}

proc ::eco_touch { net } {
  dict set ::eco_touched [$net getName] $net
}

proc ::eco_connect { inst pin net } {
  set iterm [eco_pin $inst $pin]
  if { [$iterm getNet] != "NULL" } {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc ::eco_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] eco1_$name]
  if { $net == "NULL" } {
    error "ECO: net eco1_$name exists"
  }
  return $net
}

# A new cell's output drives a new net
proc ::eco_gate { master function x y inputs } {
  set inst [eco_spare $master $function $x $y]
  set net  [eco_net $function]
  foreach { pin input } $inputs {
    eco_connect $inst $pin $input
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      eco_connect $inst [[$iterm getMTerm] getName] $net
    }
  }
  return $net
}

proc ::eco_centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [eco_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The router follows every change of a pin from here on
global_route -start_incremental

set gate      [eco_inst {^u_apb\.u_done_gate\.u_cell$}]
set gate_pin  [eco_pin $gate GATE]
set completion [$gate_pin getNet]

set count_flops {}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend count_flops [eco_inst [format {^u_apb\.done_count\\\[%d\\\]\$_DFF_[A-Z0-9]+_$} $bit]]
}
set last_flops {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend last_flops [eco_inst [format {^u_apb\.done_tag\\\[%d\\\]\$_DFF_[A-Z0-9]+_$} $bit]]
}
for { set bit 0 } { $bit < 3 } { incr bit } {
  lappend last_flops [eco_inst [format {^u_apb\.done_status\\\[%d\\\]\$_DFF_[A-Z0-9]+_$} $bit]]
}

# ------------------------------------------------------------------
# Decode of the clearing write
# ------------------------------------------------------------------

# write_access && index == 0x008: paddr[5] set, paddr[11:6] and
# paddr[4:2] clear. The APB input buffers are x1 cells, and their nets
# may only grow a short branch, so each part of the decode sits in the
# group beside the buffers it reads: paddr[4] and paddr[5] come from
# buffers 350 um east of the others (trial run E1). Outputs of x1 spares
# stay in their group, and one spare buffer carries the clear to the
# count 400 um away.
set address {}
foreach bit {11 10 9 8 7 6 5 4 3 2} {
  dict set address $bit [eco_port_net "apb_paddr\[$bit\]"]
}
set pready_pin [eco_pin [eco_inst {^u_apb\.apb_pready\$_DFF_[A-Z0-9]+_$}] Q]

proc ::eco_driver_centre { nets extra } {
  set drivers $extra
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      }
    }
  }
  return [eco_centre $drivers]
}
lassign [eco_driver_centre [list [dict get $address 11] [dict get $address 10] [dict get $address 9] \
  [dict get $address 8] [dict get $address 7] [dict get $address 6] [eco_port_net apb_psel] \
  [eco_port_net apb_penable] [eco_port_net apb_pwrite]] [list $pready_pin]] west_x west_y
lassign [eco_driver_centre [list [dict get $address 5] [dict get $address 4]] {}] east_x east_y

# East: paddr[4:2] clear and paddr[5] set
set low       [eco_gate sg13g2_a21oi_1 address_low $east_x $east_y [list \
  A1 [dict get $address 4] A2 [dict get $address 4] B1 [dict get $address 3]]]
set bit2_low  [eco_gate sg13g2_inv_2 address_bit2_low $east_x $east_y [list A [dict get $address 2]]]
set low_set   [eco_gate sg13g2_and2_2 address_low_set $east_x $east_y [list A $low B [dict get $address 5]]]
set east      [eco_gate sg13g2_and2_2 address_east $east_x $east_y [list A $low_set B $bit2_low]]

# West: paddr[11:6] clear, the access, and the clear itself
set high      [eco_gate sg13g2_nor4_1 address_high $west_x $west_y [list \
  A [dict get $address 11] B [dict get $address 10] C [dict get $address 9] D [dict get $address 8]]]
set middle    [eco_gate sg13g2_a21oi_1 address_middle $west_x $west_y [list \
  A1 [dict get $address 7] A2 [dict get $address 7] B1 [dict get $address 6]]]
set west      [eco_gate sg13g2_and2_2 address_west $west_x $west_y [list A $high B $middle]]
set address_n [eco_gate sg13g2_nand2_2 address_match_n $west_x $west_y [list A $west B $east]]
set write_n   [eco_gate sg13g2_nand4_1 write_access_n $west_x $west_y [list \
  A [eco_port_net apb_psel] B [eco_port_net apb_penable] C [$pready_pin getNet] D [eco_port_net apb_pwrite]]]
set decoded   [eco_gate sg13g2_nor2_2 done_clear_decoded $west_x $west_y [list A $address_n B $write_n]]
set clear     [eco_gate sg13g2_buf_4 done_clear $west_x $west_y [list A $decoded]]

lassign [eco_location $gate_pin] gate_x gate_y
set clear_low [eco_gate sg13g2_inv_2 done_clear_n $gate_x $gate_y [list A $clear]]

# ------------------------------------------------------------------
# Clock gate enable
# ------------------------------------------------------------------

set enable_n [eco_gate sg13g2_nor2_2 done_enable_n $gate_x $gate_y [list A $completion B $clear]]
set enable   [eco_gate sg13g2_inv_2 done_enable $gate_x $gate_y [list A $enable_n]]
eco_connect $gate GATE $enable

# ------------------------------------------------------------------
# DONE_COUNT: cleared, or 1 with a completion in the same cycle
# ------------------------------------------------------------------

# Bits 1 to 15 take the increment only without a clear. The inverted
# clear reaches them through two buffers of at most 8 loads, since a
# net of this spread routes over 200 um.
set requests {}
for { set bit 1 } { $bit < 16 } { incr bit } {
  lassign [eco_location [eco_pin [lindex $count_flops $bit] D]] x y
  lappend requests [list count_clear_$bit $x $y]
}
set chosen [eco_spares sg13g2_and2_2 $requests]
set gates {}
for { set bit 1 } { $bit < 16 } { incr bit } {
  set flop [lindex $count_flops $bit]
  lassign [eco_location [eco_pin $flop D]] x y
  lappend gates [list $x [dict get $chosen count_clear_$bit] $flop]
}
set gates [lsort -integer -index 0 $gates]
for { set half 0 } { $half < 2 } { incr half } {
  set members [lrange $gates [expr { $half * 8 }] [expr { $half * 8 + 7 }]]
  set pins {}
  foreach member $members {
    lappend pins [eco_pin [lindex $member 2] D]
  }
  lassign [eco_centre $pins] x y
  set buffered [eco_gate sg13g2_buf_4 done_clear_n_$half $x $y [list A $clear_low]]
  foreach member $members {
    lassign $member x gate_inst flop
    set increment [[eco_pin $flop D] getNet]
    set output [eco_net "count_next_[regsub -all {[^0-9]} [lindex [split [$flop getName] {$}] 0] {}]"]
    eco_connect $gate_inst A $increment
    eco_connect $gate_inst B $buffered
    eco_connect $gate_inst X $output
    eco_connect $flop D $output
  }
}

# ------------------------------------------------------------------
# Completion selects: bit 0 of the count and DONE_LAST
# ------------------------------------------------------------------

set requests {}
set targets  {}
set flop [lindex $count_flops 0]
lassign [eco_location [eco_pin $flop D]] x y
lappend requests [list count_next_0 $x $y]
lappend targets  [list $x $flop count count_next_0]
foreach flop $last_flops {
  lassign [eco_location [eco_pin $flop D]] x y
  regexp {^u_apb\.(\w+)\\\[(\d+)\\\]} [$flop getName] -> register bit
  lappend requests [list ${register}_next_$bit $x $y]
  lappend targets  [list $x $flop last ${register}_next_$bit]
}
set chosen  [eco_spares sg13g2_mux2_2 $requests]
set selects {}
foreach target $targets {
  lassign $target x flop kind function
  lappend selects [list $x [dict get $chosen $function] $flop $kind $function]
}
set selects [lsort -integer -index 0 $selects]
for { set half 0 } { $half < 2 } { incr half } {
  set members [lrange $selects [expr { $half * 6 }] [expr { $half * 6 + 5 }]]
  set pins {}
  foreach member $members {
    lappend pins [eco_pin [lindex $member 2] D]
  }
  lassign [eco_centre $pins] x y
  set buffered [eco_gate sg13g2_buf_4 completion_$half $x $y [list A $completion]]
  foreach member $members {
    lassign $member x mux flop kind function
    set data   [[eco_pin $flop D] getNet]
    set output [eco_net $function]
    if { $kind eq "count" } {
      # Clear selects the completion: 0 alone, 1 with a completion
      eco_connect $mux A0 $data
      eco_connect $mux A1 $buffered
      eco_connect $mux S $clear
    } else {
      # Hold unless a completion is counted
      eco_connect $mux A0 [[eco_pin $flop Q] getNet]
      eco_connect $mux A1 $data
      eco_connect $mux S $buffered
    }
    eco_connect $mux X $output
    eco_connect $flop D $output
  }
}

if { $fault eq "moved_cell" } {
  set moved [lindex [dict keys $::eco_used] 0]
  puts "ECO fault: spare $moved moved by one site"
  set inst [$block findInst $moved]
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + [[$inst getMaster] getWidth] }] $y
}
if { $fault eq "extra_cell" } {
  puts "ECO fault: a buffer inserted on done_clear"
  set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco1_fault_buffer]
  $extra setLocation [lindex [[eco_pin $gate GATE] getAvgXY] 1] [lindex [[eco_pin $gate GATE] getAvgXY] 2]
  $extra setPlacementStatus PLACED
}

# A tie net whose every spare input was taken keeps only its tie's
# output. The router cannot route a net of one pin (DRT-0222, trial run
# E1), and taking the net away leaves the tie unconnected, which counts
# as a removed cell. The net stays, marked special, so that neither
# router takes it.
proc ::eco_hold_empty_ties { } {
  set emptied 0
  foreach name [dict keys $::eco_touched] {
    set net [dict get $::eco_touched $name]
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && [regexp {^spare_r\d+_c\d+_tie\d+_net$} $name] } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      $net setSpecial
      dict unset ::eco_touched $name
      incr emptied
    }
  }
  return $emptied
}
set emptied [eco_hold_empty_ties]
puts "ECO: $emptied tie nets left without a load are kept unrouted"

# ------------------------------------------------------------------
# Plan and its checks
# ------------------------------------------------------------------

set plan [open $::env(ECO_RESULTS)/eco1_spares.txt w]
puts $plan "# Spares used by ECO 1, written by flow/eco/eco1.tcl (make eco1-route)"
puts $plan [format "%-36s %-16s %-34s %9s %9s %8s" spare kind function x_um y_um from_um]
foreach row $::eco_plan {
  puts $plan [format "%-36s %-16s %-34s %9.2f %9.2f %8.1f" {*}$row]
}
close $plan
puts "ECO: [llength $::eco_plan] spares used, [dict size $::eco_touched] nets touched"

set misses 0
proc ::eco_miss { text } {
  upvar misses misses
  puts "ECO MISS $text"
  incr misses
}

# Metal-only: the same cells, kinds, places and orientations
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    eco_miss "cell $name added"
  } elseif { [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    eco_miss "cell $name changed or moved"
  }
}
foreach name [dict keys $start_cells] {
  if { [$block findInst $name] == "NULL" } {
    eco_miss "cell $name removed"
  }
}

# Fanout limit of the kit on every touched net
set fanout_limit [expr { $fault eq "fanout" ? 1 : 8 }]
foreach net [dict values $::eco_touched] {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > $fanout_limit } {
    eco_miss "net [$net getName] has $loads loads"
  }
}
if { $misses > 0 } {
  error "ECO FAIL, $misses misses before routing"
}

# ------------------------------------------------------------------
# Routing and antennas
# ------------------------------------------------------------------

foreach net [dict values $::eco_touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental

# The detailed router reroutes the trunk and H-tree nets of a routed
# top on its own and leaves them open (trial run E1: six of them open,
# six Metal5 minimum-area errors). They are held as special nets, with
# their shapes as special wires, while the changed nets are routed, and
# then get their own wires back.
proc ::eco_hold { net } {
  set wire   [$net getWire]
  set swire  [odb::dbSWire_create $net ROUTED]
  set it     [odb::new_dbWirePathItr]
  set path   [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  $it begin $wire
  while { [$it getNextPath $path] } {
    while { [$it getNextShape $pshape] } {
      set shape [$pshape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
  return [list $net $wire $swire]
}

set held {}
foreach net [$block getNets] {
  if { [string match clk_trunk_*_out [$net getName]] || [string match clk_htree_*_out [$net getName]] } {
    lappend held [eco_hold $net]
  }
}
puts "ECO: [llength $held] trunk and H-tree nets held"

set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt]
detailed_route {*}$route_args

# A net over the antenna ratio gets a spare diode beside its gate and is
# routed again; no diode cell is inserted
for { set round 0 } { $round < 3 } { incr round } {
  set report $::env(REPORTS_DIR)/eco1_antenna_$round.rpt
  if { [check_antennas -report_file $report] == 0 } {
    break
  }
  set violating {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*Net:\s*(\S+)} $line -> name] } {
      lappend violating $name
    }
  }
  close $handle
  if { [llength $violating] == 0 } {
    error "ECO: antenna violations, but no net in $report"
  }
  global_route -start_incremental
  foreach name [lsort -unique $violating] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net == "NULL" } {
      error "ECO: no net $name of $report"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    lassign [eco_centre $sinks] x y
    set diode [eco_spare sg13g2_antennanp antenna_$name $x $y]
    eco_connect $diode A $net
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO antenna: spare diode [$diode getName] on $name"
  }
  eco_hold_empty_ties
  global_route -end_incremental
  detailed_route {*}$route_args
}
foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antenna.rpt]
puts "ECO antenna: $antennas nets over the ratio after routing"

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set plan [open $::env(ECO_RESULTS)/eco1_spares.txt w]
puts $plan "# Spares used by ECO 1, written by flow/eco/eco1.tcl (make eco1-route)"
puts $plan [format "%-36s %-16s %-34s %9s %9s %8s" spare kind function x_um y_um from_um]
foreach row $::eco_plan {
  puts $plan [format "%-36s %-16s %-34s %9.2f %9.2f %8.1f" {*}$row]
}
close $plan

set nets [open $::env(ECO_RESULTS)/eco1_nets.txt w]
foreach name [lsort [dict keys $::eco_touched]] {
  puts $nets $name
}
close $nets

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
puts "ECO: [llength $::eco_plan] spares used, [dict size $::eco_touched] nets routed again"
