.. ==================================================================
.. T14.rst
.. Closing run: make signoff from a clean checkout of 7ff8d3b
.. ==================================================================

=========================================
T14: make signoff of commit 7ff8d3b
=========================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
``7ff8d3b`` into an empty build folder, with nothing taken from an earlier
build, from 23:57 to 01:58 UTC (7251 s). Its lane is run L14 (flow
variants ``main`` and ``main-eco``) and its top run T14 (variant ``main``).
The design had moved every main figure of runs/signoff.csv (new RC fit,
channel blockages, gate balance), so the run recorded its figures instead
of comparing them; the record check reads them from the next run on.

The steps, their wall times and results are given below. The run has three
phases, whose steps run side by side.

=======  ===========================  ========  ======  =====================================
Phase    Step                         Time (s)  Result  Figures
=======  ===========================  ========  ======  =====================================
1        lane-final                   2383      pass    lane to GDS through the ECO, views
2        top-final                    1849      pass    top to GDS
2        signoff-lane                 1754      pass    SIGNOFF PASS fulnek_lane, 29 passed
2        rc-agreement                 45        fail    WNS 0.021 ns apart, long nets 68.0%
2        rc-agreement-fault           49        pass    doubled RC caught
3        signoff-top                  3019      fail    SIGNOFF FAIL fulnek, 29 passed,
                                                        electrical failed
3        flat-timing                  70        pass    see section 3
3        flat-clock                   60        pass    spread 0.472 ns
3        floorplan-routed             4         pass    52.65%, channels 29.76 um
3        ir-hierarchy                 114       pass    1.408% (VSS)
3        scan-sim                     198       pass    4 lane and 17 top chains
3        xcheck                       42        pass
3        sim-top-long                 121       pass    1920x1088 in 36.8 s
3        stage-margins                0         pass    12 rows met
3        each fault run               1 to 115  pass    every fault caught
3        views                        248       pass    24 views and the manifest
=======  ===========================  ========  ======  =====================================

The summary's last line was ``signoff: FAIL, rc-agreement signoff-top``.

2 Verdicts
==========

``signoff run signoff/fulnek_lane.toml`` ended in SIGNOFF PASS with 29
checks passed (frozen, rebuilt, levels, faults and record not applicable).
``signoff run signoff/fulnek.toml`` passed 29 checks and failed one:

::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_packer[0].u_packer.u_sram.u_macro/A_DOUT[63] 66.12 fF (at most 64)
  SIGNOFF FAIL fulnek (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The net of that pin runs 265 um to a repeater that placement repair had put
244 um from the pin, along the 64-bit read data bus of the packer's SRAM,
whose coupling the layer RC does not follow. The fix and the top run that
tests it (T15) are given in section 5.

3 Figures
=========

The stage margins recorded by the flow and judged by ``make
stage-margins`` are given below (setup at each corner's worst, slow
corner shown; hold from the tree on at the fast corner).

=====  ===========  ===========  ============  =============
Level  Placement    Tree         Global route  Hold from tree
=====  ===========  ===========  ============  =============
lane   +0.948 ns    +0.529 ns    +0.238 ns     +0.081 ns
top    +1.019 ns    +0.622 ns    +0.358 ns     +0.049 ns
=====  ===========  ===========  ============  =============

The lane's routed database read +0.259 ns setup (slow) and +0.071 ns hold
(fast) on sign-off's extraction before its ECO, which then read +0.310 and
+0.080 ns on its own parasitics. The sign-off command's and the own
scripts' figures are given below.

=========================================  ===================  ===================
Figure                                     fulnek_lane (L14)    fulnek (T14)
=========================================  ===================  ===================
Setup slack, slow                          +0.359 ns            +0.392 ns
Hold slack, fast                           +0.030 ns            +0.048 ns
Shift setup, slow                          +25.471 ns           +2.125 ns
Clock latency and skew (own registers)     1.687 and 0.347 ns   3.996 and 0.266 ns
Clock slew                                 48.4 ps              109.0 ps
Utilization                                52.65%               84.72%
Placed cells                               28,460               24,596
Static IR drop (workload power)            0.084%               0.100%
Power, workload                            25.7 mW              123.8 mW
DRC violations, router violations          0, 0                 0, 0
Mutants caught (all, control logic)        26 of 30, 16 of 20   28 of 30, 16 of 20
=========================================  ===================  ===================

Across the hierarchy (flat, both netlists with their SPEF):

=========================================  ===========================
Figure                                     Closing run
=========================================  ===========================
Functional setup (slow) and hold (fast)    +0.377 ns and +0.037 ns
Shift setup (slow) and hold (fast)         +2.125 ns and +0.037 ns
clk insertion delay and spread             4.419 ns and 0.472 ns
pclk insertion delay and spread            1.152 ns and 0.165 ns
IR drop, lane plus top                     0.683% (VDD), 1.408% (VSS)
Lane channels, strip channels              29.76 um, 11.34 um
RC agreement, setup WNS                    +0.238 estimated, +0.259 ns
                                           extracted, 0.021 ns apart
RC agreement, nets over 200 um             591 of 869 within 10%, 68.0%
=========================================  ===========================

The timing models of ``make views`` were compared with netlist and SPEF
afterwards (``make views-accuracy`` on the same build): inputs within
10.5 ps, outputs 27 to 45 ps apart, 16 entries over 20 ps.

4 Repeatability
===============

A second clone of ``7ff8d3b`` built both levels (``make lane-final
top-final``, six threads, from 00:13 to 01:45) beside the closing run. The
SHA-1 checksums of the final databases (first eight hexadecimal digits)
are given below.

=====================================  ==========  ==========  =========
File                                   Closing     Second      Equal
=====================================  ==========  ==========  =========
lane main/6_final.def                  546f0766    546f0766    yes
lane main-eco/6_final.odb              135c030a    135c030a    yes
lane main-eco/6_final.def              c9ae8ecb    c9ae8ecb    yes
top main/6_final.odb                   7c163b13    7c163b13    yes
top main/6_final.def                   12d0967c    12d0967c    yes
top main/6_final.gds                   eda50d88    bca70e21    no
=====================================  ==========  ==========  =========

The top GDS differs only in the creation date that the stream writer puts
in its header; the databases and DEF it was written from are equal.

5 After the run
===============

``flow/top/post_place.tcl`` now buffers every SRAM output net that leaves
its pin by more than 60 um at the pin, before placement repair. The top
was rebuilt with it on L14 from T14's floorplan (top run T15), and is
given in runs/T15.rst. A whole ``make signoff`` of the commit with this
fix has not been run.
