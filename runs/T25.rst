.. ==================================================================
.. T25.rst
.. Closing run of release 1.4
.. ==================================================================

==========================================
Run T25: closing run of release 1.4
==========================================

1 Run
=====

T25 is ``make signoff SIGNOFF_RECORD=--record`` of commit ``2268af1`` in a
clean clone, with an empty build folder, on 15 cores. It built the lane
(L23) and the top (T25) to GDS, wrote the hand-off views from the top, ran
the sign-off command at ``fulnek_lane`` and ``fulnek`` and every own check
with its fault runs. The run began at 13:51 UTC and ended at 16:09 UTC
after 8,313 s, with the summary line ``signoff: FAIL, rc-agreement
long-nets``. CI ran beside it for part of the time.

The top is laid out from RTL that carries ECO 1's DONE_COUNT clear and the
write master whose ``m_axi_wvalid`` no longer waits for ``m_axi_awready``.
The lane's final DEF equals L21's and L22's byte for byte (SHA-1
``562314e1``), and the top's equals the trial run T24's, made in the work
tree from the same sources (SHA-1 ``ece2bc58``).

2 Sign-off command
==================

Each configuration ran every check of the sign-off command, with
``--record``. The verdicts are given below.

=================  ================================================  ======
Configuration      Verdict                                           Time
=================  ================================================  ======
``fulnek_lane``    SIGNOFF PASS, 29 passed (record not applicable)   1751 s
``fulnek``         SIGNOFF PASS, 30 passed (record not applicable)   3359 s
=================  ================================================  ======

Coverage is 98.8% of lines and 98.1% of branches in the lane, and 99.3% and
98.5% at the top. The mutant checks caught 26 of 30 and 16 of 20 control
mutants in the lane and 28 of 30 and 17 of 20 at the top, with the
survivors of runs/M1.rst. The top bench's twelve runs took 49 s together
(the command's note: over 40 s). The run ``data_first`` is an extra bench
of ``fulnek``, which the coverage and mutant checks ran.

3 Own checks
============

The summary of the run, with each step's time in seconds:

.. code-block:: text

   PASS   1987 s  lane-final
   PASS   2571 s  top-final
   PASS    252 s  views
   PASS    105 s  views-accuracy
   PASS     38 s  views-accuracy-fault
   PASS   1751 s  signoff-lane
   PASS   3359 s  signoff-top
   FAIL    137 s  rc-agreement
   PASS     58 s  rc-agreement-fault
   PASS     80 s  rc-agreement-fault-resistance
   FAIL     18 s  long-nets
   PASS      9 s  long-nets-fault
   PASS     75 s  flat-timing
   PASS     60 s  flat-clock
   PASS      3 s  floorplan-routed
   PASS    287 s  ir-hierarchy
   PASS    243 s  scan-sim
   PASS     46 s  xcheck
   PASS    166 s  sim-top-long
   PASS    195 s  sim-top-internal
   PASS      0 s  stage-margins
   PASS    337 s  formal-mutants
   PASS     64 s  flat-timing-fault
   PASS     61 s  flat-clock-fault
   PASS      3 s  floorplan-routed-fault
   PASS    230 s  ir-hierarchy-fault
   PASS     47 s  scan-sim-fault
   PASS     34 s  xcheck-fault
   PASS    110 s  sim-top-internal-fault
   PASS     95 s  sim-top-awready-fault
   PASS      0 s  stage-margins-fault
   PASS      0 s  records

The RC agreement now judges each long net's delay from the driver's output
pin to its latest load pin, and misses at both levels, while the setup WNS
agrees:

.. code-block:: text

   RC AGREEMENT lane PASS setup WNS: estimated +0.859 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.967 ns (TNS 0.000) on 6_final.odb, difference -0.108 ns, limit 0.26 ns
   RC AGREEMENT lane FAIL net delay: 232 of 1022 nets longer than 200 um within 10% (22.7%), limit 90%
   RC AGREEMENT top PASS setup WNS: estimated +0.845 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.726 ns (TNS 0.000) on 6_final.odb, difference +0.119 ns, limit 0.26 ns
   RC AGREEMENT top FAIL net delay: 767 of 3628 nets longer than 200 um within 10% (21.1%), limit 90%

The cause is in runs/RC4.rst: the estimate's net delays are low by a median
of 18.6% (lane) and 21.1% (top), through the path resistance to the latest
load, the capacitance of strongly coupled nets, and the estimate's own
Steiner tree. Its fault runs were caught, the resistance fault among them,
which the stage-delay judgement of release 1.3 had passed.

The long-net driver rule, the project's own rule of release 1.2, passes on
the lane (0 of 1,024 nets) and misses at the top:

.. code-block:: text

   LONG NET DRIVERS top FAIL: 1 of 3628 nets routed over 200 um driven by a cell of drive strength 1 or less
       net8189 sg13g2_buf_1

``place8190`` drives six loads of the picture logic. The net was measured
through the flow as below. The rule takes the pin span after placement and
after the tree, and the global route before detailed routing.

==============================  ========  ============  ========
Database                        Pin span  Global route  Routed
==============================  ========  ============  ========
3_5_place_dp (after placement)  67 um     n/a           n/a
4_1_cts (after the tree)        115 um    n/a           n/a
5_1_grt (global route)          138 um    151 um        n/a
6_final                         166 um    180 um        200.5 um
==============================  ========  ============  ========

Each pass saw the net under its bound (120 um span, 160 um global route).
The rule's own pass before detailed routing resized 35 drivers and
legalized the placement, which moved cells by up to 41.6 um and the net's
loads apart. The lane catches such nets in its routed ECO by routed length;
the top has no such pass. The miss stands in signoff/pending. A rerun with
a routed pass at the top was not made in this release.

4 Figures against release 1.3
=============================

The table compares the closing runs of releases 1.3 and 1.4. Release 1.3's
hand-off figures are those of the top after ECO 1 (E2), release 1.4's those
of T25.

=============================================  ====================  ====================
Figure                                         T23 / E2 (1.3)        T25 (1.4)
=============================================  ====================  ====================
Lane stage margins, place / tree / GRT (ns)    +0.949/+0.898/+0.859  +0.949/+0.898/+0.859
Top stage margins, place / tree / GRT (ns)     +1.084/+0.634/+0.682  +1.081/+0.762/+0.763
Lane routed setup / hold (ns)                  +0.864 / +0.052       +0.864 / +0.052
Top routed setup / hold (ns)                   +0.613 / +0.035       +0.725 / +0.029
Flat func setup / hold (ns)                    +0.541 / +0.035       +0.679 / +0.029
Flat shift setup / hold (ns)                   +3.091 / +0.035       +3.023 / +0.029
clk insertion / spread (ns)                    4.492 / 0.480         4.148 / 0.484
pclk insertion / spread (ns)                   1.175 / 0.170         1.151 / 0.156
Lane utilization                               52.88%                52.88%
Channels between lanes / to the strip (um)     29.76 / 11.34         29.76 / 11.34
IR drop at the workload, VSS (shared)          0.506%                0.506%
IR bound at default activity, VSS              1.508%                1.508%
Block power at the workload                    168.5 mW              168.2 mW
RC agreement, setup WNS apart, lane / top      0.108 / 0.086 ns      0.108 / 0.119 ns
RC agreement, long nets, lane / top            94.4% / 90.3%         22.7% / 21.1%
                                               (stage delay)         (net delay)
Long nets on an x1 driver, lane / top          0 / 0                 0 / 1
Timing models, top / lane (ps)                 3.2 / 15.0            4.6 / 15.0
Top cells, logic / placed                      15,126 / 27,419       15,031 / 27,238
Top cell area (um2)                            597,451               591,785
=============================================  ====================  ====================

The flat figures, clock, floorplan, IR and model figures come from the own
checks; the routed figures from the sign-off command.

5 Release runs
==============

The ``--release`` runs on the same build, each with its own ``--out``,
are given below. Their record checks compare with runs/signoff.csv as this
run recorded it.

=================  ===============================  ======
Configuration      Verdict                          Time
=================  ===============================  ======
``fulnek_lane``    SIGNOFF PASS, 30 passed          963 s
``fulnek``         SIGNOFF PASS, 31 passed          1581 s
=================  ===============================  ======

6 Not done or open
==================

Two own checks missed, so the design is not signed off by this run: the RC
agreement on net delay at both levels and the long-net driver rule at the
top. Both stand in signoff/pending with their figures and causes, as does
the top bench's run time (49 s here, against the sign-off command's aim of
40 s), which is not a target of the specification. ``make
flat-clock-corners`` was not run, so the typical and fast clock figures of
doc/integration.rst stay T21's.

The top's pins are placed by the flow in each run, inside each group's
region. With the new top netlist the ``pic_done_*`` pins moved on the east
edge from y 1618.26 to 1645.14 um (T23) to y 1614.90 to 1672.02 um (T25),
so the chip must take them from this release's LEF view.
