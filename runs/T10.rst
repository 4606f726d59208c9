.. ==================================================================
.. T10.rst
.. make signoff from a clean checkout, runs T10 and T11
.. ==================================================================

=========================================
T10 and T11: make signoff, clean checkout
=========================================

1 Run T10
=========

``make signoff`` ran in a fresh clone of commit ``5bec231`` with an empty
build folder. Before its sign-off steps began, the clone was moved to
commit ``615434e``, which changes only signoff/pending and runs/signoff.csv.
Each step and its time are given below.

.. code-block:: text

   PASS   2355 s  lane-final
   PASS   1783 s  top-final
   PASS   1696 s  signoff-lane   SIGNOFF PASS fulnek_lane: 29 passed
   FAIL   3558 s  signoff-top    SIGNOFF FAIL fulnek: 30 passed; failed: record
   PASS     58 s  flat-timing
   PASS     48 s  flat-clock
   PASS      3 s  floorplan-routed
   PASS    101 s  ir-hierarchy
   PASS    207 s  scan-sim
   PASS     38 s  xcheck
   PASS    450 s  sim-top-long
   PASS   (each)  flat-timing-fault, flat-clock-fault, floorplan-routed-fault,
                  ir-hierarchy-fault, scan-sim-fault, xcheck-fault

The lane came out bit for bit as lane run L9. Its final netlist, DEF, LEF
abstract and three Liberty views equal those of L9, and its whole run
passed with the record check included.

The top's synthesis and placement equal T9's, but its clock tree stage
does not. T10 reached +0.657 ns of setup slack after the tree against
T9's +0.679 ns, and +0.257 ns after global routing against +0.239 ns.
Sign-off found the routed top at +0.562 ns of setup and +0.046 ns of
hold, and ``record`` failed because T9 had recorded +0.374 ns of setup.

=========================================  ==========  ==========
Figure                                     T9          T10
=========================================  ==========  ==========
Setup after the tree (ORFS, slow)          +0.679 ns   +0.657 ns
Setup after global route (ORFS, slow)      +0.239 ns   +0.257 ns
Setup, sign-off, functional, slow          +0.374 ns   +0.562 ns
Hold, sign-off, fast                       +0.067 ns   +0.046 ns
Flat setup, functional, slow               +0.057 ns   +0.057 ns
Flat clock spread (clk)                    0.682 ns    0.659 ns
Clock insertion delay (clk)                4.221 ns    4.195 ns
=========================================  ==========  ==========

2 Cause
=======

The clock tree stage was run twice more from T10's placed database, with
the same scripts and six threads. Both runs gave +0.679 ns, as T9 had,
but their databases differ, and their logs list the tap balance's
branches in different orders. ``clock_branches`` in flow/top/clock_latency.tcl sorted
the instance handles from ``get_cells``, whose text is a memory address,
so the balance visited the lane and tap branches in an order that changed
between runs. The delay cells then took other names and were legalized
elsewhere. Commit ``ff9a01a`` sorts the branches by full name. With it,
two clock tree runs from one placed database wrote identical databases
(the same SHA-1 for 4_1_cts.odb).

3 Run T11
=========

T11 is the top rebuilt at commit ``ff9a01a`` from the clock tree stage on,
in the same clone, from T10's placed database (which equals T9's), on lane
run L9. Synthesis and placement need no rerun, since the change touches
only the tree.

==============  ===========  ===========
Stage           Setup WNS    Hold WNS
==============  ===========  ===========
Placement       +1.089 ns
Clock tree      +0.679 ns    +0.074 ns
Global route    +0.230 ns    +0.080 ns
==============  ===========  ===========

Every stage margin is met. Global routing had no overflow, and detailed
routing ended with no violation.

``make signoff-own`` on L9 and T11 passed every step and every fault run:

.. code-block:: text

   FLAT func  slow  setup WNS   +0.057  hold WNS   +0.164  PASS
   FLAT func  fast  setup WNS   +2.947  hold WNS   +0.056  PASS
   FLAT shift slow  setup WNS   +1.793  hold WNS   +0.164  PASS
   FLAT shift fast  setup WNS   +6.016  hold WNS   +0.056  PASS
   CLOCK clk   slow  sinks  19702  insertion  4.212 ns (at most 5.100)  spread  0.672 ns (at most 0.700)  PASS
   CLOCK pclk  slow  sinks    328  insertion  1.150 ns (at most 5.100)  spread  0.167 ns (at most 0.700)  PASS
   IR VDD  top 0.046% + lane 0.951% = 0.997% (at most 3.00%)  PASS
   IR VSS  top 0.087% + lane 1.133% = 1.221% (at most 3.00%)  PASS
   scan-sim lane: PASS    scan-sim top: PASS    xcheck: PASS
   sim-top-long: 2 passed, 0 failed, 39.1 s

The routed floorplan figures equal T9's (lane utilization 52.83%, channels
29.76 um and 11.34 um, outline ratio 1.9997).

``signoff run signoff/fulnek.toml -D top=main -D lane=...main-eco -j 4
--record`` on T11 (build/signoff/top-T11, commit ``ff9a01a``) took 69
minutes and ended in:

.. code-block:: text

   SIGNOFF PASS fulnek: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are setup +0.441 ns (functional, slow) and +1.793 ns (shift,
slow), hold +0.056 ns (fast), clock skew 0.554 ns, clock-pin slew
122.1 ps at the typical corner, static IR drop 0.088% on the top's grid,
no DRC item, and LVS over 103,978 instances. runs/signoff.csv holds T11's
recorded figures, so a rebuild of this commit is compared with T11.
