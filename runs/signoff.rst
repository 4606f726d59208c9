.. ==================================================================
.. signoff.rst
.. Whole sign-off runs of the lane and the top
.. ==================================================================

=========================================
Whole sign-off runs
=========================================

1 Latest runs
=============

The latest whole sign-off runs are those of the closing run T16 (lane L15,
commit ``f3b78e8``, runs/T16.rst): SIGNOFF PASS at ``fulnek_lane`` (29
passed) and at ``fulnek`` (30 passed), and the lane's ``--release`` run
SIGNOFF PASS (30 passed). T14's are in runs/T14.rst. The runs of L9 to T11
follow.

The lane's final database is flow run L9 (variant ``main-eco``,
runs/L9.rst). ``signoff run signoff/fulnek_lane.toml -D run=main-eco
--record`` (build/signoff/lane-L9) passed 27 checks, with every register
of the RTL proved, and failed only on the pending row that L8's miss had
left:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 840 s
         fail pending/*: nothing fails under the pending row fulnek_lane:rtl: remove the row
   SIGNOFF FAIL fulnek_lane (not signed off): 27 passed; failed: rtl

Its figures are setup +0.057 ns (slow), hold +0.056 ns (fast), utilization
52.83%, clock skew 0.382 ns, static IR drop 0.170% and no DRC violation. The
row was removed and the whole run started again (build/signoff/lane-L9b,
``-j 3 --record``), which ended in:

.. code-block:: text

   SIGNOFF PASS fulnek_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's final database is flow run T11 (runs/T10.rst), whose whole run
(build/signoff/top-T11, commit ``ff9a01a``, ``--record``) ended in
SIGNOFF PASS with 30 checks passed, at setup +0.441 ns and hold +0.056 ns.
``make signoff`` from a clean checkout (T10) passed the lane with the
record check included, and failed the top only on ``record``, since its
clock tree had come out differently from T9's (runs/T10.rst).

Before it, flow run T9 on L9's views (runs/T9.rst) was judged whole.
``signoff run signoff/fulnek.toml -D top=main -D lane=...main-eco --record``
(build/signoff/top-T9, commit ``5bec231``) passed 22 checks, and the other
nine failed only on pending rows left from run T8, under which nothing
failed any more. The rows were removed (commit ``615434e``) and the whole
run started again (build/signoff/top-T9b, ``-j 4 --record``), which ended
in:

.. code-block:: text

   SIGNOFF PASS fulnek: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are setup +0.374 ns (functional, slow) and +1.846 ns (shift,
slow), hold +0.067 ns (fast), clock skew 0.551 ns, clock-pin slew 136.9 ps
at the typical corner, static IR drop 0.088% on the top's grid, no DRC
item, and LVS over 103,973 instances with the lanes checked against their
own GDS. The lanes are timed there by their Liberty views; flat timing
across the hierarchy is in runs/T9.rst, section 3.

2 Lane, run L8
==============

``signoff run signoff/fulnek_lane.toml -D run=v4-eco --record`` ran on the
lane's final database, flow run L8 after its fourth ECO round
(runs/L8.rst). Every check passed except the register-by-register
comparison with the RTL:

.. code-block:: text

   PASS  equiv  crossings  placement  grid  parasitics  corners  slack
   PASS  electrical  clocks  routing  lvs  drc  antenna  power  ir
   PASS  bench  coverage  mutants  gatesim  structure  sdc  constrained
   FAIL  rtl          5 of 6 items passed
         fail registers: 150 of 3784 registers' next states differ from the RTL:
         u_decoder.stage2_next_one, u_decoder.stage2_next_zero, ...
   SIGNOFF FAIL fulnek_lane (not signed off): 27 passed; failed: rtl

Its main figures are given below. runs/signoff.csv holds the recorded ones.

=================================  ==================
Figure                             Value
=================================  ==================
Setup slack, slow, functional      +0.175 ns
Hold slack, worst corner and mode  +0.038 ns
Shift-mode setup slack, slow       +25.14 ns
Clock latency, skew (slow)         1.781 ns, 0.387 ns
Clock slew at registers (typical)  142.9 ps
Placed cells, cell area            28,431, 501,830 um2
Utilization                        52.5%
Static IR drop                     0.117%
DRC items                          0
Coverage, lines and branches       98.8%, 98.1%
Mutants caught                     26 of 30, 16 of 20
=================================  ==================

The rtl failure is listed in signoff/pending. The equivalence of the
synthesized and final netlists passes, and the bench passes on the final
netlist. The RTL registers without a partner (``u_decoder.stage2_sum[0]`` to
``[3]``, ``stage2_next_one[1]``) and the netlist registers without one
(``u_decoder.stage1_context``) point at registers that synthesis merged or
removed, which this check should accept; the cause was not found in this
session.

3 Top, run T7g
==============

``signoff run signoff/fulnek.toml -D top=T7g -D lane=build/flow/top/lane_views/routed``
ran on top run T7g (runs/T7.rst), with lane run L6's views and GDS, before
the top's flow SDC freed scan shift, before the port keep-out and before
the top's crossings were listed. Its results are given below.

.. code-block:: text

   PASS  lock  design  size  structure  placement  grid  parasitics  corners
   PASS  antenna  clocks  constrained  exceptions  sdc  bench  power
   ERROR coverage     the bench does not build: Verilator threw signal 9
   FAIL  equiv        16 of 1600 macro inputs differ from the synthesised netlist:
                      u_lane3/scan_in[0], ...
   FAIL  electrical   slew: 4810 pins over; worst lane_diode_522/A 1869 ns;
                      capacitance: 11 pins over; worst g_packer[1]...A_DOUT[57] 79.55 fF
   FAIL  slack        setup/shift/slow: -1220 ns, scan_en to ...u_capture_gate.u_cell/SCE;
                      hold/shift/slow: -0.24489 ns, scan_in[0] to u_core_reset.stage1/SCD
   FAIL  crossings    149 crossings with no [[crossing]] entry
   FAIL  routing      5 shorts: VSS to m_axi_wdata[7] on Metal4 at 1827.267 2063.832 um, ...
   FAIL  lvs          VSS with m_axi_wdata[7] with m_axi_wdata[46];
                      inside/fulnek_lane: nothing shows that this macro is clean
   FAIL  macros       lef/fulnek_lane: the obstructions on Metal4

The coverage build was killed for memory while other runs loaded the
machine; the same bench reached 99.3% of lines and 98.5% of branches in
``signoff run --only coverage``. The slew, shift timing and hold misses come
from the unbuffered ``scan_en``, which the top's flow SDC now buffers. The
crossings now have their entries in ``signoff/fulnek.toml``, and
``signoff run --only crossings`` passes on T7g with them. The shorts lie
where north-edge ports meet strap ends, which the port keep-out now avoids.
The lane macro's LVS needs the lane signed off or its netlist, and its LEF
differs from the copy that ``flow/top/lane_abstract.py`` opened at the pins.
None of these fixes has been confirmed by a top run on the final lane. The
DRC, IR drop, gate simulation, rtl and mutant checks of this run had not
reported when these figures were written.
