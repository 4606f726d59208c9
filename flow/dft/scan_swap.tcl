# ==================================================================
# scan_swap.tcl
# Mux-D scan flops with scan enable connected
# ==================================================================

# Plain flop master to its scan twin. The twin keeps the names of
# every pin of the plain flop and adds SCD and SCE.
proc fulnek_scan_twin { master } {
  if { [regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master -> q drive] } {
    return "sg13g2_sdfrbp${q}_${drive}"
  }
  return ""
}

# Net on a flop's Q, created when Q is left open (only Q_N used)
proc fulnek_scan_q_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set block [$inst getBlock]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc fulnek_scan_swap { } {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set scan_enable_port [$block findBTerm scan_en]
  if { $scan_enable_port == "NULL" } {
    utl::error FLW 930 "No scan_en port in [$block getName]"
  }
  set scan_enable [$scan_enable_port getNet]

  # ------------------------------------------------------------------
  # Plain flops that scan_replace left, swapped by hand
  # ------------------------------------------------------------------

  set swapped 0
  set no_twin {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(df|dl[hl])} $master] } {
      continue
    }
    set twin_name [fulnek_scan_twin $master]
    set twin [$db findMaster $twin_name]
    if { $twin_name == "" || $twin == "NULL" } {
      lappend no_twin "[$inst getName] ($master)"
      continue
    }

    # Every connection, supply pins too, moves to the new instance
    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    foreach { pin net } $pins {
      [$inst findITerm $pin] connect $net
    }
    if { $status != "NONE" } {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  if { [llength $no_twin] != 0 } {
    utl::error FLW 931 "[llength $no_twin] storage cells have no scan twin: [lrange $no_twin 0 9]"
  }

  # ------------------------------------------------------------------
  # Scan enable and a local scan input on every scan flop
  # ------------------------------------------------------------------

  # SCD goes to the flop's own Q until the chains are stitched after
  # placement, so that no input floats and the placer sees no long
  # net before the flops have places.
  set scan_flops 0
  set enabled 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      continue
    }
    incr scan_flops
    set enable_pin [$inst findITerm SCE]
    if { [$enable_pin getNet] == "NULL" } {
      $enable_pin connect $scan_enable
      incr enabled
    } elseif { [[$enable_pin getNet] getName] != [$scan_enable getName] } {
      utl::error FLW 932 "[$inst getName]/SCE is on [[$enable_pin getNet] getName], not scan_en"
    }
    set data_pin [$inst findITerm SCD]
    if { [$data_pin getNet] == "NULL" } {
      $data_pin connect [fulnek_scan_q_net $inst]
    }
  }

  puts "Scan swap: $swapped flops swapped here, $scan_flops scan flops, $enabled newly on scan_en"
  if { $scan_flops == 0 } {
    utl::error FLW 933 "No scan flop in [$block getName]"
  }
}
