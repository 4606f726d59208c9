.. ==================================================================
.. T4.rst
.. Top run T4: the lane as a black box at synthesis
.. ==================================================================

=========================================
T4: the lane as a black box at synthesis
=========================================

1 Reason
========

Up to T3 the top's synthesis read the lane's slow timing view, so the top
netlist, which CI's early sign-off run reads, needed a placed lane first.
From T4 synthesis takes the lane from its RTL as a black box
(SYNTH_BLACKBOXES) and reads no lane view. The later stages still read the
lane's abstract and its views.

2 Failure on the way
====================

The first attempt stopped in the timer's netlist reader:

.. code-block:: text

   fulnek_lane #(
     .s(32'b00000000000000000000000000000001)
   ) u_lane0 (
   [ERROR STA-0171] .../T4/1_2_yosys.v line 109182, syntax error

The black box kept a parameter from the lane's RTL on every instance, and
the reader takes none. ``flow/top/synth_blackbox.tcl`` (run at Yosys's
canonicalize step) takes it off the lane instances. Elaborating the lane's
RTL also needs the 512x32 SRAM's view, which the top's synthesis now reads.

3 Result
========

With the lane views deliberately pointed at a missing folder, the netlist
was written and counted as before (15,022 cells). Taken through placement,
T4 gives the T3 figures to the picosecond (+0.884 ns at the slow corner,
18,720 cells) and meets every target of the floorplan check.
