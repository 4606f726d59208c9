.. ==================================================================
.. T15.rst
.. Top run T15: SRAM read data buffered at the pins
.. ==================================================================

=========================================
T15: the top's SRAM read data
=========================================

1 Run
=====

T15 (flow variant Y1) is the top rebuilt from the closing run's floorplan
with commit ``8919031``, which buffers every SRAM output net that leaves its
pin by more than 60 um at the pin before placement repair, on the closing
run's lane L14 (``make top-final TOP_RUN=Y1 LANE_RUN=L14``, six threads).
159 nets took a buffer. The stage margins are given below beside T14's.

=====  ===========  ===========  ============  =============
Run    Placement    Tree         Global route  Hold from tree
=====  ===========  ===========  ============  =============
T14    +1.019 ns    +0.622 ns    +0.358 ns     +0.049 ns
T15    +0.915 ns    +0.622 ns    +0.351 ns     +0.049 ns
=====  ===========  ===========  ============  =============

2 Sign-off
==========

``signoff run signoff/fulnek.toml -D top=Y1 -D lane=build/flow/lane/results/ihp-sg13g2/fulnek_lane/L14-eco``
(build/signoff/top-T15, six threads, started 01:52 UTC) passed
``electrical`` (19 of 19), which T14 had failed on ``g_packer[0]``
``A_DOUT[63]`` at 66.12 fF. By 03:33 UTC it had passed 26 checks and
failed none: lock, design, size, structure, antenna, placement, equiv,
crossings, parasitics, electrical, slack, corners, grid, bench,
constrained, clocks, exceptions, sdc, coverage, routing, power, ir,
gatesim, macros, rtl and mutants. ``drc`` and ``lvs`` were still running
(two of the kit's rule decks) and ``levels``, ``goals`` and ``record`` had
not reported when this record was written, so T15 has no verdict here. The lane's own run on
the same GDS in this checkout (build/signoff/lane-L14) ended in SIGNOFF
PASS with 30 checks passed. The own checks across the hierarchy were run
on T15 and L14 (``make flat-clock flat-timing floorplan-routed
ir-hierarchy``), and all passed.

==========================================  ==========================
Figure                                      T15 with L14
==========================================  ==========================
Flat functional setup (slow), hold (fast)   +0.224 ns, +0.037 ns
Flat shift setup (slow), hold (fast)        +2.266 ns, +0.037 ns
clk insertion delay and spread              4.416 ns, 0.472 ns
IR drop, lane plus top (VSS)                1.408%
==========================================  ==========================

Flat setup fell from +0.377 ns (T14) to +0.224 ns, since every read of the
SRAMs now passes one more buffer.
