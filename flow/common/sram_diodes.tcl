# ==================================================================
# sram_diodes.tcl
# Antenna diodes beside the SRAMs' signal inputs
# ==================================================================

# An SRAM's LEF gives each input's own gate and metal, and the router's
# check judges the block's wire against those figures. In the GDS the
# SRAM's own wire joins the net and takes up to 41% of the technology
# LEF's limit of 200, so that an address or data net of a few hundred
# micrometres on one layer breaks the rule while check_antennas passes.
# repair_antennas leaves some such nets even with -ratio_margin 45.
# Every SRAM input that logic drives therefore gets an sg13g2_antennanp
# beside its pin before global routing. A diode joined to the pin on
# Metal1 and Metal2 protects the gates inside the SRAM from every higher
# metal of the net.
#
# Inputs tied by a tie cell are left out: repair_tie_fanout puts each
# tie cell beside its one load, and the tie's own diffusion protects
# the pin as a diode does. The GDS check (make antenna-gds) judges them
# with the rest.
#
# fulnek_sram_diodes HALO_DBU: one diode per driven SRAM input, set just
# outside the macro's halo on the edge that holds the pin, across from
# the pin, and left PLACED for the detailed placer to legalize. Returns
# the number of diodes.

proc fulnek_sram_diode_driven { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      if { ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
        return 1
      }
    }
  }
  # A net from a block port is driven from outside
  return [expr { [llength [$net getBTerms]] > 0 }]
}

proc fulnek_sram_diodes { halo } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width  [$master getWidth]
  set height [$master getHeight]
  set count  0
  foreach sram [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$sram getMaster] getName]] } {
      continue
    }
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal] } {
        continue
      }
      if { ![fulnek_sram_diode_driven $net] } {
        continue
      }
      set pin [$iterm getBBox]
      set px  [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set py  [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      set side [lindex [lsort -integer -index 1 [list \
        [list south [expr { [$pin yMin] - [$box yMin] }]] \
        [list north [expr { [$box yMax] - [$pin yMax] }]] \
        [list west  [expr { [$pin xMin] - [$box xMin] }]] \
        [list east  [expr { [$box xMax] - [$pin xMax] }]]]] 0 0]
      switch $side {
        south { set x [expr { $px - $width / 2 }]; set y [expr { [$box yMin] - $halo - $height }] }
        north { set x [expr { $px - $width / 2 }]; set y [expr { [$box yMax] + $halo }] }
        west  { set x [expr { [$box xMin] - $halo - $width }]; set y [expr { $py - $height / 2 }] }
        east  { set x [expr { [$box xMax] + $halo }]; set y [expr { $py - $height / 2 }] }
      }
      set inst [odb::dbInst_create $block $master sram_diode_[incr count]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
  }
  return $count
}
