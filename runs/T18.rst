.. ==================================================================
.. T18.rst
.. Closing run of release 1.1: make signoff of 18ff32a
.. ==================================================================

=========================================
T18: make signoff of commit 18ff32a
=========================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
``18ff32a`` into an empty build folder, with nothing taken from an earlier
build, from 14:35 to 16:24 UTC on 2026-12-25 (6543 s on 15 cores). Its
lane is run L17 (flow variants ``main`` and ``main-eco``) and its top run
T18 (variant ``main``). The commit is T17's commit ``8dc0acf`` with two
checks bound inside the design, ``make sim-top-internal`` and its fault
run, which catch the three mutants that T17 left as changing only cycle
timing (runs/M1.rst, section 5). The RTL, the flow and the sign-off
configuration are those of T17.

The steps, their wall times and results are given below. Phase 2 runs the
top's build, views and model accuracy one after the other beside the
lane's sign-off. Phase 3 runs the top's sign-off, the RC agreement and the
own checks with their fault runs side by side, and phase 4 copies the
records into runs/.

=======  ===========================  ========  ======  =====================================
Phase    Step                         Time (s)  Result  Figures
=======  ===========================  ========  ======  =====================================
1        lane-final                   2030      pass    lane to GDS through the ECO, models
2        top-final                    1722      pass    top to GDS
2        views                        164       pass    manifest names ``18ff32a651a5``
2        views-accuracy               71        pass    largest difference 14.8 ps
2        views-accuracy-fault         25        pass    model without driving cells caught
2        signoff-lane                 1610      pass    SIGNOFF PASS fulnek_lane, 29 passed
3        signoff-top                  2530      pass    SIGNOFF PASS fulnek, 30 passed
3        rc-agreement                 110       fail    lane 84.8%, top 82.2% (section 3)
3        rc-agreement-fault           54        pass    doubled RC caught
3        flat-timing                  64        pass    see section 3
3        flat-clock                   59        pass    clk 4.430 ns, spread 0.510 ns
3        floorplan-routed             2         pass    52.65%, channels 29.76 um
3        ir-hierarchy                 209       pass    0.417% (VSS) at the workload
3        scan-sim                     181       pass    4 lane and 17 top chains
3        xcheck                       39        pass
3        sim-top-long                 108       pass    1920x1088, 33.5 s of runs
3        sim-top-internal             116       pass    12 runs, 42.8 s of runs, see below
3        stage-margins                1         pass    12 rows met
3        formal-mutants               204       pass    four proofs, each fault run caught
3        each fault run               0 to 176  pass    every fault caught
4        records                      0         pass    pictures and figures into runs/
=======  ===========================  ========  ======  =====================================

The summary's last line was ``signoff: FAIL, rc-agreement``. As in T17,
the RC agreement on long nets is the one step that failed, at both levels,
and it stays listed in signoff/pending (section 5).

2 Verdicts
==========

::

  SIGNOFF PASS fulnek_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fulnek: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are signed off by the sign-off command. The record check was
not applicable because the run recorded its figures (``--record``). The
recorded figures equal T17's, so ``make records`` left runs/signoff.csv and
the pictures unchanged, and the checkout stayed clean.

The release runs followed on the same build, each with its own ``--out``:

::

  signoff run signoff/fulnek_lane.toml -D run=main-eco --release -j 4 --out build/signoff/lane-release
  signoff run signoff/fulnek.toml -D top=main -D lane=build/flow/lane/results/ihp-sg13g2/fulnek_lane/main-eco \
      --release -j 8 --out build/signoff/top-release

Their verdicts are given in section 6.

3 Figures
=========

The lane's final DEF and database equal L16's (SHA-1 prefixes
``c9ae8ecb`` and ``135c030a``), and the top's final DEF and database equal
T17's (SHA-1 prefixes ``3fea06db`` and ``2db0a211``). Every figure of the
flow, the sign-off command and the own checks is therefore T17's
(runs/T17.rst, section 3), except the wall times and the new checks. The
main figures are repeated below.

=========================================  ===================  ===================
Figure                                     fulnek_lane (L17)    fulnek (T18)
=========================================  ===================  ===================
Setup slack, slow                          +0.359 ns            +0.603 ns
Hold slack, fast                           +0.030 ns            +0.037 ns
Stage margins (placement, tree, GRT)       +0.948, +0.529,      +1.059, +0.644,
                                           +0.309 ns            +0.522 ns
Utilization                                52.65%               84.75%
Lines and branches covered                 98.8%, 98.1%         99.3%, 98.5%
Mutants caught (all, control logic)        26 of 30, 16 of 20   28 of 30, 17 of 20
Bench runs, together                       28.8 s               45 s
=========================================  ===================  ===================

Flat timing gave +0.377 ns setup and +0.037 ns hold in the functional mode,
the clock insertion delay 4.430 ns with a spread of 0.510 ns, and the IR
drop across the hierarchy 0.417% on VSS at the workload (1.408% at the
default activity, a stated bound). The RC agreement gave 737 of 869 long
nets within 10% at the lane (84.8%) and 2819 of 3431 at the top (82.2%),
with the setup WNS 0.050 and 0.017 ns apart.

The bench figures are the sums of the runs' wall times in the command's
run logs, and the top's is also the command's own note ("the runs took 45 s
in all").

The checks inside the design gave the results below on the workload run.
Every one of the twelve runs passed with them.

==============================  ======================  =========================
Build                           Packer 0 writes         Lane 0 stream 0 reads
==============================  ======================  =========================
RTL (``sim-top-internal``)      38,506, none all-zero   192, none repeated
Fault build (``-fault``)        41,126, 2,620 all-zero  48,960, 48,768 repeated
==============================  ======================  =========================

The fault run failed only on the two checks, with the bench's own result
``BENCH PASS``, as the target requires.

4 What changed from T17
=======================

* The three survivors of the sign-off command's mutant check that change
  only cycle timing (lane 92, top 1, top 108) are caught inside the design
  by the new checks. The command's own check does not see them and still
  counts 28 of 30 and 17 of 20 at the top and 26 of 30 and 16 of 20 at the
  lane, as in T17.
* The top bench's runs took 45 s in the command's bench check (T17: 49 s).
  The load beside it was the same kind of phase-3 work.
* Phase 1 took 2030 s (T17: 2812 s) and the whole run 6543 s (T17: 7741
  s), with the same thread counts and the same results.

5 Open
======

* The RC agreement on long nets: 84.8% at the lane and 82.2% at the top,
  against 90% (runs/RC1.rst, runs/RC2.rst, four attempts). The setup WNS
  agrees at both levels.
* The top bench's runs took 45 s together in the sign-off command's bench
  check of this run, against the 40 s that its help asks for (runs/B1.rst,
  three attempts).

Both stay in signoff/pending with their figures. No other own check or
sign-off check failed.

6 Release runs
==============

See section 2 for the commands. The lane's ran from 16:09, once the top's
sign-off had passed its bench check, and the top's from 16:25 UTC, after
the recording runs had ended.

::

  SIGNOFF PASS fulnek_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults      (1075 s)
  SIGNOFF PASS fulnek: 31 passed; not applicable: frozen, rebuilt, faults                   (1071 s)

The record checks compared 16 lane figures and 17 top figures with
runs/signoff.csv and passed. The top release run's bench runs took 38.0 s
together (sum of the runs' wall times) and drew no note from the command.
A bench check alone (``--only bench -j 8``) on the idle machine afterwards
took 48 s, so the figure moves between 38 and 49 s with the load and the
number of runs side by side, and the row stays open.

Release 1.1 is commit ``18ff32a``, built and signed off by T18 and these
two runs.
