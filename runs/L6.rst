.. ==================================================================
.. L6.rst
.. Lane run L6: north-facing parent store, first route and sign-off
.. ==================================================================

=========================================
L6: first routed lane
=========================================

1 Change
========

L4 and L5 failed global routing over the parent store (runs/L4.rst,
runs/L5.rst). L6 is the lane's ``main`` variant with the floorplan of the
specification's section 7.3 as it now stands: the parent store centred and
mirrored so that its pins face the logic, the row stores in the south
corners below the gaps beside it, and the cells on each SRAM's pins placed
in seven rows along its pin edge before global placement
(``flow/lane/sram_interface.tcl``). The outline grew to 994.08 x 1553.58 um
with the cell growth that L4 measured (``flow/synth_size.py``). The
stream input's FIFO selects were taken off the decode path in the RTL
before this run.

Two attempts at holding the interface cells by placement fences stopped
the placer. A fence as tall as the channel and a fifth full tripped its
divergence check, and three fences along the pin edges stopped it in
buffering:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.
   [CRITICAL RSZ-2008] buffering pin g_stream\[1\].u_neighbour.row_write_pending$_DFF_PN0_/Q:
   wire step options empty

2 Figures
=========

The figures by stage are given below (slow corner, ORFS estimates up to
global route).

==============  ===========  ===========  ===========
Stage           Setup WNS    Hold WNS     Utilization
==============  ===========  ===========  ===========
Placement       +0.775 ns                 47.6%
Clock tree      +0.517 ns    +0.030 ns    51.5%
Global route    +0.046 ns    +0.037 ns    52.1%
Final           +0.77 ns                  52.1%
==============  ===========  ===========  ===========

Global routing finished with no overflow (``Total 893673 180310 20.18%
0 / 0 / 0``), and detailed routing with no violation after three
optimization passes and one round of antenna repair. The placement margin
(0.86 ns) and the global-route margin (0.17 ns) are missed. The global-route
repair still aimed at 0 ns in this run.

3 Sign-off
==========

``signoff run signoff/fulnek_lane.toml`` on L6 passed equivalence,
crossings, placement, grid, parasitics, antennas, power, IR drop, the gate
simulation and setup and hold in the functional mode at every corner. It
failed on these items:

.. code-block:: text

   fail setup/shift/slow_1p08V_125C: -58.105 ns, scan_en to ...g_fifo[0].u_gate.u_cell/SCE
   fail fanout/shift/slow_1p08V_125C: worst scan_en 3901 (at most 8)
   fail fanout/func/slow_1p08V_125C: clkbuf_0_g_stream[0].u_neighbour.u_write_word_gate.gated_clk/X 16
   fail slew/func/typ_1p20V_25C: 160.33 ps (at most 150), ...write_word[51]$_SDFF_PP0_/CLK; 4 of 3825 pins
   fail shorts: VDD to in_data[62] on Metal4 at 352.890 1553.507 um
   fail rule/M4.a: 2 at (352.89, 1553.51); rule/M4.b: 1 at (430.39, 1553.50)
   fail unread_input: slc_width[0], test_mode

The flow timed functional mode only, with ``scan_en`` held at 0, so it never
buffered ``scan_en`` (3,902 loads) nor repaired the shift paths. The short
and the two Metal4 errors lie where north-edge ports meet the via stacks
of the TopMetal1 straps on the edge rail. The tree builder left the root of
one gated clock's tree with 16 loads.

4 Fixes
=======

The flow now reads ``flow/lane/flow.sdc``, the functional constraints with
``scan_en`` and ``scan_in`` free and timed, so that repair buffers the scan
enable and mends hold on the shift paths. ``flow/lane/pin_keepout.tcl``
keeps the ports 1 um clear of every strap that reaches the north edge.
``flow/common/post_cts.tcl`` splits any clock buffer over the fanout limit.
The two unread inputs are listed with their reasons in
``signoff/fulnek_lane.toml``. The stage repairs now aim 0.05 ns above each
stage's margin (runs/L7.rst).
