.. ==================================================================
.. T7.rst
.. Top run T7: clock trunk and H-tree, routed on the lane's views
.. ==================================================================

=========================================
T7: top clock trunk and first routed top
=========================================

1 Runs
======

T6 took the top through routing on the placed lane's views, T7 on the views
of the routed lane run L6, and T7g is T7 with routing guides for the trunk
and H-tree. All three used ``constraints/fulnek.func.sdc`` as the flow SDC,
before ``flow/top/flow.sdc`` freed scan shift in the flow.

The clock structure (``flow/top/clock_tree.tcl``) is a trunk of ``buf_16``
from the southwest corner, four buffers north in the west margin and four
east along the strip to the tree centre, then an H-tree of equal branches
to four leaves. Each leaf drives its lane's ``clk`` pin and a column buffer
for three taps of the top's own flops, clock gates and SRAMs. The tree
builder gets only the 12 tap nets, ``pclk`` and the 119 gated nets, and
``flow/top/clock_latency.tcl`` then adds delay cells until every branch's
mean latency matches the lane's internal latency from its slow view.

2 Figures
=========

The figures by stage are given below (slow-corner setup, fast-corner hold).

=================  ======================  ======================  ==========
Stage              T6 (placed lane views)  T7 / T7g (routed L6)    Margin
=================  ======================  ======================  ==========
Placement          +0.929 ns               +0.928 ns               0.86 ns
Clock tree         -0.370 / +0.051 ns      +0.699 / +0.058 ns      0.43 / 0
Insertion, spread  10.41 / 1.84 ns         4.48 / 0.59 ns          5.1 / 0.7
Global route       +0.056 / +0.081 ns      +0.375 / +0.080 ns      0.17 / 0
Detailed route     0 violations            0 violations
Final, extracted   +0.23 ns                +0.73 / +0.75 ns
=================  ======================  ======================  ==========

After extraction T7g reads 4.035 ns of insertion and 0.570 ns of spread, the
lane clock pins within 0.038 ns of each other at 2.3 ns. The placed lane's
view holds an unbuffered lane clock (4.8 to 6.7 ns of latency), and
balancing the top to it took about 6.5 ns of delay cells in T6, whose
derate caused both of T6's misses.

The router's clock layer range applies to every clock net, and set to
Metal5 and TopMetal1 it sent all 1,784 clock nets there and global routing
failed (GRT-0229). ``flow/top/trunk_guides.tcl`` therefore gives only the 17
trunk and H-tree nets new guides after global routing:

==========  ==========  ==========  ==========  ==========
Run         Metal2      Metal3      Metal5      TopMetal1
==========  ==========  ==========  ==========  ==========
T7          2,294 um    6,268 um    46 um       0
T7g         34 um       17 um       6,292 um    2,279 um
==========  ==========  ==========  ==========  ==========

The lane's abstract covers each pin with its obstruction, which stopped pin
access on ``u_lane0/clk`` (DRT-0073), so ``flow/top/lane_abstract.py``
opens the Metal4 obstruction at each pin.

3 Open
======

``scan_en`` has 4,809 loads and no buffer in T7g, 10 SRAM ``A_DIN`` pins are
over their 0.38 ns slew limit and 7 pins over their capacitance limit. The
platform's KLayout deck reports 8 Metal4 spacing errors, six at the lane pin
``in_data[0]``, where the lane's Metal4 reaches 0.145 um past its edge, and
234 density items, since no metal fill was run. T6 has no GDS. The whole
sign-off run of the top on T7g is recorded in runs/signoff.rst.
