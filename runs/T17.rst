.. ==================================================================
.. T17.rst
.. Closing run of release 1.1: make signoff of 8dc0acf
.. ==================================================================

=========================================
T17: make signoff of commit 8dc0acf
=========================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
``8dc0acf`` into an empty build folder, with nothing taken from an earlier
build, from 11:10 to 13:19 UTC on 2026-12-25 (7741 s). Its lane is run L16
(flow variants ``main`` and ``main-eco``) and its top run T17 (variant
``main``). The commit carries the coupling-aware global-route estimate
(runs/RC2.rst), the power and IR analysis at the workload's activity
(runs/IR2.rst), the tests and proofs for the mutant survivors
(runs/M1.rst) and the new order of the run, in which the views are written
before any record enters the checkout.

A first run of ``c515d06`` was stopped after 53 minutes, because its RC
agreement ran in phase 2 beside the top's build and found no top database
(``rc_agreement.py: .../fulnek/main/6_final.odb is missing``). Commit
``8dc0acf`` moved the agreement into phase 3, beside the top's sign-off.

The steps, their wall times and results are given below. Phase 2 runs the
top's build, views and model accuracy one after the other beside the
lane's sign-off. Phase 3 runs the top's sign-off, the RC agreement and the
own checks with their fault runs side by side, and phase 4 copies the
records into runs/.

=======  ===========================  ========  ======  =====================================
Phase    Step                         Time (s)  Result  Figures
=======  ===========================  ========  ======  =====================================
1        lane-final                   2812      pass    lane to GDS through the ECO, models
2        top-final                    2082      pass    top to GDS
2        views                        203       pass    manifest names ``8dc0acff057f``
2        views-accuracy               89        pass    largest difference 14.8 ps
2        views-accuracy-fault         28        pass    model without driving cells caught
2        signoff-lane                 1870      pass    SIGNOFF PASS fulnek_lane, 29 passed
3        signoff-top                  2527      pass    SIGNOFF PASS fulnek, 30 passed
3        rc-agreement                 103       fail    lane 84.8%, top 82.2% (section 3)
3        rc-agreement-fault           53        pass    doubled RC caught
3        flat-timing                  60        pass    see section 3
3        flat-clock                   54        pass    clk 4.430 ns, spread 0.510 ns
3        floorplan-routed             3         pass    52.65%, channels 29.76 um
3        ir-hierarchy                 248       pass    0.417% (VSS) at the workload
3        scan-sim                     211       pass    4 lane and 17 top chains
3        xcheck                       33        pass
3        sim-top-long                 109       pass    1920x1088, 33.6 s of runs
3        stage-margins                1         pass    12 rows met
3        formal-mutants               256       pass    four proofs, each fault run caught
3        each fault run               0 to 193   pass    every fault caught
4        records                      0         pass    pictures and figures into runs/
=======  ===========================  ========  ======  =====================================

The summary's last line was ``signoff: FAIL, rc-agreement``: the RC
agreement on long nets is the one step that failed, at both levels, and it
stays listed in signoff/pending (section 5).

2 Verdicts
==========

::

  SIGNOFF PASS fulnek_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fulnek: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are signed off by the sign-off command. The record check was
not applicable because the run recorded its figures (``--record``).

The release runs followed on the same build, each with its own ``--out``:

::

  signoff run signoff/fulnek_lane.toml -D run=main-eco --release -j 4 --out build/signoff/lane-release
  signoff run signoff/fulnek.toml -D top=main -D lane=build/flow/lane/results/ihp-sg13g2/fulnek_lane/main-eco \
      --release -j 4 --out build/signoff/top-release

Both ended in SIGNOFF PASS (section 6).

3 Figures
=========

The stage margins recorded by the flow and judged by ``make
stage-margins`` are given below (setup at the slow corner; hold from the
tree on at the fast corner). From this run on, the global-route row is
taken on the coupling-aware estimate. The per-layer table, which the
global-route stage's own repair acted on, gave +0.238 ns at the lane and
+0.509 ns at the top, as in T16, and its fast-corner hold +0.082 and
+0.075 ns.

=====  ===========  ===========  ============  =============
Level  Placement    Tree         Global route  Hold from tree
=====  ===========  ===========  ============  =============
lane   +0.948 ns    +0.529 ns    +0.309 ns     +0.081 ns
top    +1.059 ns    +0.644 ns    +0.522 ns     +0.052 ns
=====  ===========  ===========  ============  =============

The sign-off command's figures are given below.

=========================================  ===================  ===================
Figure                                     fulnek_lane (L16)    fulnek (T17)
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
Mutants caught (all, control logic)        26 of 30, 16 of 20   28 of 30, 17 of 20
Bench runs, together                       33.5 s               49 s
=========================================  ===================  ===================

Across the hierarchy (flat, both netlists with their SPEF) and in the
other own checks:

=========================================  ===========================
Figure                                     T17 on L16
=========================================  ===========================
Functional setup (slow) and hold (fast)    +0.377 ns and +0.037 ns
Shift setup (slow) and hold (fast)         +2.534 ns and +0.037 ns
clk insertion delay and spread             4.430 ns and 0.510 ns
pclk insertion delay and spread            1.155 ns and 0.164 ns
IR drop, lane plus top, workload           0.384% (VDD), 0.417% (VSS)
IR drop, lane plus top, default activity   0.683% (VDD), 1.408% (VSS),
                                           a stated bound
Power at the workload, top plus 4 lanes    22.60 + 142.83 = 165.42 mW
Lane channels, strip channels              29.76 um, 11.34 um
RC agreement, lane                         WNS +0.309 estimated, +0.259
                                           extracted, 0.050 ns apart;
                                           737 of 869 within 10%, 84.8%
RC agreement, top                          WNS +0.586 estimated, +0.603
                                           extracted, 0.017 ns apart;
                                           2819 of 3431 within 10%, 82.2%
Timing models against netlist and SPEF     lane within 14.8 ps
=========================================  ===========================

4 What changed from T16
=======================

* The lane is L15 again: its final DEF and database have the same
  checksums (SHA-1 prefixes ``c9ae8ecb`` and ``135c030a``), the fourth build
  of that lane to do so. The top's final DEF is T16's (SHA-1 ``3fea06db``);
  its database differs in content that the DEF does not carry. The sign-off
  figures of both levels are therefore T16's.
* The global-route stage margin rose from +0.238 to +0.309 ns at the lane
  and from +0.509 to +0.522 ns at the top, because it is now taken on the
  coupling-aware estimate. The RC agreement on long nets rose from 68.0%
  to 84.8% at the lane and is now judged at the top too (53.8% with the
  per-layer table, 82.2% now).
* The IR drop across the hierarchy is judged at the workload's activity:
  0.417% on VSS, against 1.408% at the default activity, which stays a
  stated bound.
* The top's mutant check catches one more control-logic mutant (17 of 20,
  T16: 16), through the new top run ``odd``; ``make formal-mutants``
  proves four survivors equivalent.
* The views' manifest names the clean commit ``8dc0acff057f`` (T16:
  ``f3b78e8e1891-modified``).

5 Open
======

* The RC agreement on long nets: 84.8% at the lane and 82.2% at the top,
  against 90% (runs/RC1.rst, runs/RC2.rst, four attempts). The setup WNS
  agrees at both levels.
* The top bench's runs took 49 s together in the sign-off command's
  bench check of this run, against the 40 s that its help asks for
  (runs/B1.rst, three attempts; run ``odd`` added 39,633 cycles).

Both stay in signoff/pending with their figures. No other own check or
sign-off check failed.

6 Release runs
==============

See section 2 for the commands. The lane's ran from 12:49, once the top's
sign-off had passed its bench check, and the top's from 13:23 UTC,
after the recording runs had ended.

::

  SIGNOFF PASS fulnek_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults      (1067 s)
  SIGNOFF PASS fulnek: 31 passed; not applicable: frozen, rebuilt, faults                   (1074 s)

The record checks compared 16 lane figures and 17 top figures with
runs/signoff.csv and passed; the recorded figures of T17 equal T16's, so
the file did not change. The top's mutant check caught 28 of 30 and 17 of
20 again.

Release 1.1 is commit ``8dc0acf``, built and signed off by T17 and these
two runs.
