.. ==================================================================
.. T16.rst
.. Closing run: make signoff from a clean checkout of f3b78e8
.. ==================================================================

=========================================
T16: make signoff of commit f3b78e8
=========================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
``f3b78e8`` into an empty build folder, with nothing taken from an earlier
build, from 04:15 to 06:08 UTC on 2026-12-25 (6797 s). Its lane is run L15
(flow variants ``main`` and ``main-eco``) and its top run T16 (variant
``main``). The commit carries the SRAM read data fix of T15 and the timing
models of runs/V1.rst, which the top is built with, so the top's figures
moved and the run recorded them in runs/signoff.csv.

The steps, their wall times and results are given below. The run has three
phases, whose steps run side by side; in the third, the own checks, their
fault runs and the views run one after the other beside the top's
sign-off.

=======  ===========================  ========  ======  =====================================
Phase    Step                         Time (s)  Result  Figures
=======  ===========================  ========  ======  =====================================
1        lane-final                   2320      pass    lane to GDS through the ECO, models
2        top-final                    1751      pass    top to GDS
2        signoff-lane                 1587      pass    SIGNOFF PASS fulnek_lane, 29 passed
2        rc-agreement                 39        fail    WNS 0.021 ns apart, long nets 68.0%
2        rc-agreement-fault           36        pass    doubled RC caught
3        signoff-top                  2726      pass    SIGNOFF PASS fulnek, 30 passed
3        flat-timing                  71        pass    see section 3
3        flat-clock                   57        pass    clk 4.430 ns, spread 0.510 ns
3        floorplan-routed             3         pass    52.65%, channels 29.76 um
3        ir-hierarchy                 130       pass    1.408% (VSS)
3        scan-sim                     228       pass    4 lane and 17 top chains
3        xcheck                       45        pass
3        sim-top-long                 119       pass    1920x1088, 43.2 s of runs
3        stage-margins                0         pass    12 rows met
3        each fault run               0 to 121  pass    every fault caught
3        views                        239       pass    the views and the manifest
3        views-accuracy               87        pass    largest difference 14.8 ps
3        views-accuracy-fault         31        pass    model without driving cells caught
=======  ===========================  ========  ======  =====================================

The summary's last line was ``signoff: FAIL, rc-agreement``: the RC
agreement on long nets is the one step that failed, and it is listed in
signoff/pending (section 5).

2 Verdicts
==========

::

  SIGNOFF PASS fulnek_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fulnek: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are signed off by the sign-off command. The record check was
not applicable because the run recorded its figures (``--record``).

The release runs followed on the same build, each with its own ``--out``
(build/signoff/lane-release and build/signoff/top-release):

::

  signoff run signoff/fulnek_lane.toml -D run=main-eco --release -j 4 --out build/signoff/lane-release
  signoff run signoff/fulnek.toml -D top=main -D lane=build/flow/lane/results/ihp-sg13g2/fulnek_lane/main-eco \
      --release -j 8 --out build/signoff/top-release

Both ended in SIGNOFF PASS (section 6).

3 Figures
=========

The stage margins recorded by the flow and judged by ``make
stage-margins`` are given below (setup at the slow corner; hold from the
tree on at the fast corner).

=====  ===========  ===========  ============  =============
Level  Placement    Tree         Global route  Hold from tree
=====  ===========  ===========  ============  =============
lane   +0.948 ns    +0.529 ns    +0.238 ns     +0.081 ns
top    +1.059 ns    +0.644 ns    +0.509 ns     +0.052 ns
=====  ===========  ===========  ============  =============

The sign-off command's figures are given below.

=========================================  ===================  ===================
Figure                                     fulnek_lane (L15)    fulnek (T16)
=========================================  ===================  ===================
Setup slack, slow                          +0.359 ns            +0.603 ns
Hold slack, fast                           +0.030 ns            +0.037 ns
Shift setup, slow                          +25.471 ns           +2.534 ns
Clock latency and skew (own registers)     1.687 and 0.347 ns   3.984 and 0.308 ns
Clock slew                                 48.4 ps              136.5 ps
Utilization                                52.65%               84.75%
Placed cells                               28,460               24,754
Static IR drop (workload power)            0.084%               0.093%
Power, workload                            25.7 mW              124.1 mW
DRC violations, router violations          0, 0                 0, 0
Lines and branches covered                 98.8%, 98.1%         99.3%, 98.5%
Mutants caught (all, control logic)        26 of 30, 16 of 20   28 of 30, 16 of 20
=========================================  ===================  ===================

Across the hierarchy (flat, both netlists with their SPEF):

=========================================  ===========================
Figure                                     T16 on L15
=========================================  ===========================
Functional setup (slow) and hold (fast)    +0.377 ns and +0.037 ns
Shift setup (slow) and hold (fast)         +2.534 ns and +0.037 ns
clk insertion delay and spread             4.430 ns and 0.510 ns
pclk insertion delay and spread            1.155 ns and 0.164 ns
IR drop, lane plus top                     0.683% (VDD), 1.408% (VSS)
Lane channels, strip channels              29.76 um, 11.34 um
RC agreement, setup WNS                    +0.238 estimated, +0.259 ns
                                           extracted, 0.021 ns apart
RC agreement, nets over 200 um             591 of 869 within 10%, 68.0%
Timing models against netlist and SPEF     top within 3.5 ps, lane
                                           within 14.8 ps
=========================================  ===========================

The flat functional setup is the lane's own worst path (from
``row_write_pending`` to ``column[9]`` in a neighbour unit), the same in
every lane copy. Both hold figures are the fast corner's 0.037 ns, on scan
data inputs of top registers and on the row stores' write data inside the
lanes.

``make flat-clock-corners``, run afterwards on the same build with the
views of the run (commit ``80ac37f`` adds the target and the mean), gave
the clock table of doc/integration.rst, section 3: clk 2.510 to 2.844 ns
at the typical corner and 1.737 to 1.974 ns at the fast one.

4 What changed from T14
=======================

* The lane is L14 again: its final DEF and database have the same
  checksums as L14's, the third build of that lane to do so. Their SHA-1
  prefixes are ``c9ae8ecb`` and ``135c030a``, as in runs/T14.rst, and their
  MD5 prefixes ``c3ef7a8f`` and ``abc18e0f``. Its sign-off figures are L14's.
* The top now buffers SRAM read data at the pins (T15), and is built with
  the lane models of runs/V1.rst, whose clock tree path arcs read 28 ps
  less. Its setup after global route rose from +0.358 to +0.509 ns, its
  signed-off setup from +0.392 to +0.603 ns, and its hold went from
  +0.048 to +0.037 ns. ``g_packer[0]`` ``A_DOUT[63]``, which failed T14's
  electrical check, is now within its limit, and electrical passes 19 of
  19.
* The clk spread across the hierarchy rose from 0.472 to 0.510 ns, within
  the aim of 0.55 ns that the closure set, and the insertion delay from
  4.419 to 4.430 ns.

5 Open
======

* The RC agreement on long nets: 68.0% of the 869 nets over 200 um are
  within 10% of their extracted delay, against 90% (runs/RC1.rst, three
  attempts). The setup WNS agrees.
* The top bench's runs took 42 s together in the sign-off command's bench
  check of this run, against the 40 s that its help asks for
  (runs/B1.rst, three attempts).

Both stay in signoff/pending with their figures. No other own check or
sign-off check failed.

Noticed and left as it is: the views' manifest names the commit
``f3b78e8e1891-modified``, because the run itself rewrites
runs/signoff.csv (``--record``) and the two top pictures in its checkout
before ``make views`` reads the commit. No source file was changed.

6 Release runs
==============

See section 2 for the commands. Both ran on the closing run's build after
its ``--record`` runs had ended, the lane's from 05:50 and the top's from
06:15 UTC, each with its own output folder.

::

  SIGNOFF PASS fulnek_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults      (1066 s)
  SIGNOFF PASS fulnek: 31 passed; not applicable: frozen, rebuilt, faults                   (1025 s)

The top's record check compared 17 figures with those that T16 had
recorded and passed; its mutant check caught 28 of 30 and 16 of 20 again.
Release 1.0 is commit ``f3b78e8``, built and signed off by T16 and these
two runs.
