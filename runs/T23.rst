.. ==================================================================
.. T23.rst
.. Closing run of release 1.3
.. ==================================================================

==========================================
Run T23: closing run of release 1.3
==========================================

1 Run
=====

T23 is ``make signoff SIGNOFF_RECORD=--record`` of commit ``7ef0a53`` in a
clean clone, with an empty build folder, on 15 cores. It built the lane
(L21), the base top (T23) and the ECO top (E2), wrote the hand-off views
from the ECO top, ran the sign-off command at ``fulnek_lane``, ``fulnek``
and ``fulnek_eco1`` and every own check with its fault run. The run began
at 00:08 UTC and ended at 01:59 UTC after 6,660 s, with the summary line ``signoff: PASS, every step passed``.

The lane's and both tops' final DEF files equal those of the trial runs
L20, T22 and E1 (attempt g) byte for byte (SHA-1 ``562314e1`` for the lane,
``85f28254`` for the base top), and the ECO used the 45 spares of
eco/eco1/spares.txt (``make eco1-plan-check``), so the figures of
runs/T22.rst and runs/E1.rst hold for this run.

2 Sign-off command
==================

Each configuration ran every check of the sign-off command, with
``--record``:

=================  =======================================================  ======
Configuration      Verdict                                                  Time
=================  =======================================================  ======
``fulnek_lane``    SIGNOFF PASS, 29 passed (record not applicable)           1529 s
``fulnek``         SIGNOFF PASS, 30 passed (frozen not applicable)           2457 s
``fulnek_eco1``    SIGNOFF PASS, 31 passed, ``frozen`` and ``goals`` too      2497 s
=================  =======================================================  ======

Coverage is 98.8% of lines and 98.1% of branches in the lane, and 99.3% and
98.5% at both tops. The mutant checks caught 26 of 30 and 16 of 20 control
mutants in the lane and 28 of 30 and 17 of 20 at both tops; the survivors
are those of runs/M1.rst, none in ECO 1's lines. The top bench's runs took
39.0 s together at ``fulnek`` and 36.1 s at ``fulnek_eco1``.

3 Own checks
============

The summary of the run, with each step's time in seconds:

.. code-block:: text

   PASS   1704 s  lane-final
   PASS      1 s  eco1-sources
   PASS     29 s  eco1-synth
   PASS   1751 s  top-final
   PASS    438 s  eco1-final
   PASS    168 s  views
   PASS     78 s  views-accuracy
   PASS     23 s  views-accuracy-fault
   PASS   1529 s  signoff-lane
   PASS   2457 s  signoff-top
   PASS   2497 s  signoff-eco1
   PASS    162 s  rc-agreement
   PASS     47 s  rc-agreement-fault
   PASS     21 s  long-nets
   PASS      7 s  long-nets-fault
   PASS      8 s  long-nets-fault-eco
   PASS     68 s  flat-timing
   PASS     49 s  flat-clock
   PASS      2 s  floorplan-routed
   PASS    217 s  ir-hierarchy
   PASS    152 s  scan-sim
   PASS     32 s  xcheck
   PASS    111 s  sim-top-long
   PASS    122 s  sim-top-internal
   PASS      0 s  stage-margins
   PASS    174 s  formal-mutants
   PASS      0 s  eco1-plan-check
   PASS     47 s  eco1-fault
   PASS     41 s  flat-timing-fault
   PASS     46 s  flat-clock-fault
   PASS      2 s  floorplan-routed-fault
   PASS    157 s  ir-hierarchy-fault
   PASS     31 s  scan-sim-fault
   PASS     33 s  xcheck-fault
   PASS     85 s  sim-top-internal-fault
   PASS      0 s  stage-margins-fault
   PASS      0 s  eco1-plan-check-fault
   PASS      1 s  records

4 Figures against release 1.2
=============================

The table compares the closing runs of releases 1.2 and 1.3. Hand-off
figures of release 1.3 are those of the top after ECO 1.

=============================================  ====================  ====================
Figure                                         T21 (release 1.2)     T23 (release 1.3)
=============================================  ====================  ====================
Lane stage margins, place / tree / GRT (ns)    +0.915/+0.795/+0.795  +0.949/+0.898/+0.859
Top stage margins, place / tree / GRT (ns)     +0.914/+0.551/+0.447  +1.084/+0.634/+0.682
Lane routed setup / hold (ns)                  +0.852 / +0.064       +0.864 / +0.052
Top routed setup / hold, base (ns)             +0.482 / +0.038       +0.614 / +0.038
Top routed setup / hold, after ECO 1 (ns)      n/a                   +0.613 / +0.035
Flat func setup / hold (ns)                    +0.403 / +0.038       +0.541 / +0.035
Flat shift setup / hold (ns)                   +2.810 / +0.038       +3.091 / +0.035
clk insertion / spread (ns)                    4.485 / 0.459         4.492 / 0.480
pclk insertion / spread (ns)                   1.166 / 0.166         1.175 / 0.170
Lane utilization                               52.76%                52.88%
Channels between lanes / to the strip (um)     29.76 / 11.34         29.76 / 11.34
IR drop at the workload, VSS (shared)          0.534%                0.506%
IR bound at default activity, VSS              2.386%                1.508%
Block power at the workload                    169.6 mW              168.5 mW
RC agreement, lane / top long nets             95.8% / 91.1%         94.4% / 90.8%
RC agreement, ECO top long nets                n/a                   90.3%
Long nets on an x1 driver, lane / top / ECO    0 / 0 / n/a           0 / 0 / 0
Timing models, top / lane (ps)                 3.2 / 14.8            3.2 / 15.0
Spares, lane / top (cells)                     0 / 0                 270 / 1,302
ECO cells added / removed / moved / resized    n/a                   0 / 0 / 0 / 0
ECO nets rerouted                              n/a                   507 (at most 520)
=============================================  ====================  ====================

The flat figures, clock, floorplan, IR and model figures come from the own
checks on the ECO top; the lane's figures from the sign-off command at
``fulnek_lane``. The views' manifest names the clean commit
``7ef0a536171e`` and the flow variant ``main-eco1`` for the top.

5 Release runs
==============

The ``--release`` runs on the same build, each with its own ``--out``,
are given below. Their record checks compare with runs/signoff.csv as this
run recorded it.

=================  ===============================  ======
Configuration      Verdict                          Time
=================  ===============================  ======
``fulnek_lane``    SIGNOFF PASS, 30 passed          1067 s
``fulnek``         SIGNOFF PASS, 31 passed          1388 s
``fulnek_eco1``    SIGNOFF PASS, 32 passed          1442 s
=================  ===============================  ======

6 Not done or open
==================

signoff/pending keeps the row of the top bench's run time (39.0 s and
36.1 s here, against the sign-off command's aim of 40 s), which is not a
target of the specification. ``make flat-clock-corners`` was not run, so
the typical and fast clock figures of doc/integration.rst stay T21's.
``make eco1-paths`` was run on the trial (runs/E1.rst, section 4), not in
this run; the databases are the same. ``duplicates`` lists the plan-writing
block of flow/eco/eco1.tcl twice (before the checks and after the
antenna rounds); it was left as an input of this run.
