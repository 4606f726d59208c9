.. ==================================================================
.. T21.rst
.. Closing run of release 1.2: make signoff of 0fe3a36
.. ==================================================================

=========================================
T21: make signoff of commit 0fe3a36
=========================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
``0fe3a36`` into an empty build folder, with nothing taken from an earlier
build, from 18:04 to 19:41 UTC on 2026-12-25 (5819 s on 15 cores). Its
lane is run L19 (flow variants ``main`` and ``main-eco``) and its top run
T21 (variant ``main``). The RTL is release 1.1's (frozen at ``ff88527``);
the flow changes are those of runs/RC3.rst: repeaters every 500 um at
both levels, no driver weaker than ``sg13g2_buf_4`` on a long net, shared
reset ties, and the estimate's pin term, fitted on lane run L18.

The steps, their wall times and results are given below. Phase 2 runs the
top's build, views and model accuracy one after the other beside the
lane's sign-off. Phase 3 runs the top's sign-off, the RC agreement with the
long-net probe, and the own checks with their fault runs side by side, and
phase 4 copies the records into runs/.

=======  ===========================  ========  ======  =====================================
Phase    Step                         Time (s)  Result  Figures
=======  ===========================  ========  ======  =====================================
1        lane-final                   1692      pass    lane to GDS through the ECO, models
2        top-final                    1556      pass    top to GDS
2        views                        158       pass    manifest names ``0fe3a36ee10f``
2        views-accuracy               71        pass    largest difference 14.8 ps
2        views-accuracy-fault         23        pass    model without driving cells caught
2        signoff-lane                 1390      pass    SIGNOFF PASS fulnek_lane, 29 passed
3        signoff-top                  2318      pass    SIGNOFF PASS fulnek, 30 passed
3        rc-agreement                 96        pass    lane 95.8%, top 91.1% (section 3)
3        rc-agreement-fault           43        pass    doubled RC caught
3        long-nets                    9         pass    no x1 driver on a long net
3        long-nets-fault              4         pass    793 of 1,025 drivers weak at x7
3        flat-timing                  57        pass    see section 3
3        flat-clock                   45        pass    clk 4.485 ns, spread 0.459 ns
3        floorplan-routed             2         pass    52.76%, channels 29.76 um
3        ir-hierarchy                 189       pass    0.534% (VSS) at the workload
3        scan-sim                     147       pass    4 lane and 17 top chains
3        xcheck                       30        pass
3        sim-top-long                 98        pass    1920x1088, 31.4 s of runs
3        sim-top-internal             105       pass    12 runs, none all-zero, none repeated
3        stage-margins                0         pass    12 rows met
3        formal-mutants               190       pass    four proofs, each fault run caught
3        each fault run               0 to 171  pass    every fault caught
4        records                      0         pass    pictures and figures into runs/
=======  ===========================  ========  ======  =====================================

The summary's last line was ``signoff: PASS, every step passed``: the
first closing run of this block in which every own step passed.

2 Verdicts
==========

::

  SIGNOFF PASS fulnek_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fulnek: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are signed off by the sign-off command. The record check was
not applicable because the run recorded its figures (``--record``); they
differ from T18's, since the netlists changed, and ``make records`` wrote
them to runs/signoff.csv with the new pictures.

The release runs followed on the same build, each with its own ``--out``:

::

  signoff run signoff/fulnek_lane.toml -D run=main-eco --release -j 4 --out build/signoff/lane-release
  signoff run signoff/fulnek.toml -D top=main -D lane=build/flow/lane/results/ihp-sg13g2/fulnek_lane/main-eco \
      --release -j 8 --out build/signoff/top-release

Their verdicts are given in section 6.

3 Figures
=========

The final databases (SHA-1 prefixes): lane DEF ``3fcf43d5``, odb
``9042212e``; top DEF ``5d322065``, odb ``6c0622aa``. The figures of T21
against T18 (release 1.1) are given below.

=========================================  =====================  =====================
Figure                                     T18 (L17, T18)         T21 (L19, T21)
=========================================  =====================  =====================
Lane setup slack, slow (sign-off)          +0.359 ns              +0.852 ns
Lane hold slack, fast (sign-off)           +0.030 ns              +0.064 ns
Top setup slack, slow (sign-off)           +0.603 ns              +0.482 ns
Top hold slack, fast (sign-off)            +0.037 ns              +0.038 ns
Lane stage margins (place, tree, GRT)      +0.948, +0.529,        +0.915, +0.795,
                                           +0.309 ns              +0.795 ns
Top stage margins (place, tree, GRT)       +1.059, +0.644,        +0.914, +0.551,
                                           +0.522 ns              +0.447 ns
Hold after the tree, fast                  lane +0.081,           lane +0.082,
                                           top +0.052 ns          top +0.065 ns
RC agreement, setup WNS apart              lane 0.050,            lane 0.029,
                                           top 0.017 ns           top 0.164 ns
RC agreement, long nets within 10%         lane 84.8%,            lane 95.8%,
                                           top 82.2% (miss)       top 91.1%
Long nets with a x1 driver                 lane 691 of 933,       lane 0 of 1,025,
                                           top 1,522 of 3,601     top 0 of 3,543
Flat setup and hold, functional            +0.377, +0.037 ns      +0.403, +0.038 ns
Flat setup and hold, shift                 +2.534, +0.037 ns      +2.810, +0.038 ns
clk insertion delay and spread             4.430, 0.510 ns        4.485, 0.459 ns
pclk insertion delay and spread            1.155, 0.164 ns        1.166, 0.166 ns
IR drop across the hierarchy, workload     0.417% (VSS)           0.534% (VSS)
IR drop, default activity (bound)          1.408% (VSS)           2.386% (VSS)
Block power at the workload                165.4 mW               169.6 mW
Lane utilization                           52.65%                 52.76%
Lane cells and area (standard cells)       28,460, 503,563 um2    27,004, 505,347 um2
Top cells and area (standard cells)        24,754, 554,807 um2    26,092, 581,160 um2
Lane ``sg13g2_tiehi`` cells                3,133                  778
Timing models, largest difference          top 3.7, lane 14.8 ps  top 3.2, lane 14.8 ps
Lines and branches, lane                   98.8%, 98.1%           98.8%, 98.1%
Lines and branches, top                    99.3%, 98.5%           99.3%, 98.5%
Mutants (all, control), lane               26 of 30, 16 of 20     26 of 30, 16 of 20
Mutants (all, control), top                28 of 30, 17 of 20     28 of 30, 17 of 20
Top bench runs, together                   44.7 s                 34.9 s
=========================================  =====================  =====================

The bench figures are the sums of the runs' wall times in the command's
run logs (``walltime`` of each of the twelve top runs). The command wrote
no note on the top's bench time this time; T18's note read 45 s.

The RC agreement's lines:

::

  RC AGREEMENT lane PASS setup WNS: estimated +0.795 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.823 ns (TNS 0.000) on 6_final.odb, difference -0.029 ns, limit 0.26 ns
  RC AGREEMENT lane PASS net delay: 915 of 955 nets longer than 200 um within 10% (95.8%), limit 90%
  RC AGREEMENT top PASS setup WNS: estimated +0.646 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.482 ns (TNS 0.000) on 6_final.odb, difference +0.164 ns, limit 0.26 ns
  RC AGREEMENT top PASS net delay: 3085 of 3386 nets longer than 200 um within 10% (91.1%), limit 90%

The flow's own counts in L19 and T21:

- Reset ties (after global placement): lane 3,002 reset pins on 647 shared
  ties, ``sg13g2_tiehi`` 3,133 to 778 (22,738 to 5,646 um2); top 73 pins
  on 19 to 22 ties (342 to about 290).
- Long-net drivers: lane 599 resized and 688 buffered at placement, 54
  and 83 after the tree, 7 and 2 before detailed routing, none in the ECO;
  top 1,048 and 1,353 at placement, 70 and 123 after the tree, 22 and 0
  before detailed routing.

4 What changed from T18
=======================

* The lane's worst path is now the arithmetic decoder's own logic at
  +0.852 ns; T18's went through the 970 um net ``_03324_`` driven by a
  ``sg13g2_nand2_1`` (runs/RC3.rst, section 6).
* The top's routed setup slack fell from +0.603 to +0.482 ns, and its
  setup WNS now reads 0.164 ns apart from the estimate (limit 0.26 ns).
  The top's worst paths were not read for this record.
* The IR drop's default-activity bound rose from 1.408% to 2.386% on VSS,
  and the drop at the workload from 0.417% to 0.534%. The lane's power at
  default activity is 108.3 mW (T18 100.5 mW), and at the workload 36.5 to
  36.8 mW a lane (T18 35.6 to 35.8 mW). The worst terminal of the lane's
  default-activity analysis was not read for this record. Both figures
  stay under the 3% shared.
* The lane holds 1,456 fewer cells and 1,784 um2 more cell area: the
  buffers of the driver rule took back the area that the shared ties gave.
* Phase 1 took 1692 s (T18: 2030 s) and the whole run 5819 s (T18: 6543 s).

5 Open
======

* The top bench's runs took 34.9 s together in this run's bench check and
  37.4 s in the top's release run, under the 40 s that the sign-off
  command's help asks for, with the bench and the RTL unchanged from T18
  (44.7 s). The figure has ranged from 34.9
  to 49 s with the machine's load, so it is not shown to hold; the row
  stays in signoff/pending.

6 Release runs
==============

The ``--release`` runs ran side by side on the same build after the
records were copied, from 19:47 UTC:

::

  SIGNOFF PASS fulnek_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fulnek: 31 passed; not applicable: frozen, rebuilt, faults

The lane's took 1007 s and the top's 924 s. Their record checks compared
the figures that T21 had recorded, and passed (16 and 17 figures). The
top's bench runs took 37.4 s together in the top's release run.
