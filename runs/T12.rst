.. ==================================================================
.. T12.rst
.. Top runs T12 and T13: clock gates and the clock spread
.. ==================================================================

=========================================
T12 and T13: the top's gated branches
=========================================

1 Runs
======

T12 (flow variant X2) is the top built from synthesis with the bounded RC
fit and on lane run L13, whose timing models came from the views step
(``make top-final TOP_RUN=X2 LANE_RUN=E4``, eight threads). T13 (variant
X4) starts from T12's placement with the clock gate balance of
``flow/top/post_cts.tcl``. The flow's figures at the slow corner are given
below.

=====  ==========================  =========  =========  =========  ==========
Run    Change                      Placement  Tree       Global     Spread
                                                         route      after tree
=====  ==========================  =========  =========  =========  ==========
T11    (L9 views, old RC)          +1.089     +0.679     +0.230     0.566
T12    RC fit, L13 models          +1.019     +0.749     +0.300     0.682
T13    T12 and the gate balance    +1.019     +0.622     +0.363     0.414
=====  ==========================  =========  =========  =========  ==========

Hold after the tree was +0.105 ns in T12 and +0.156 ns in T13, and after
global routing +0.139 and +0.203 ns, at the slow corner. Every stage met
its margin.

2 Cause
=======

T12 was routed and its flat clock check read a spread of 0.701 ns, against
the 0.7 ns limit (``make flat-clock`` on T12 with L13).

::

  clk   latest     4.291  g_packer[0].u_packer.g_stream[2].wait_index[6]$_DFF_PN0_/CLK
  clk   earliest   3.589  u_picture.pic_done_tag[5]$_DFF_PN0_/CLK
  CLOCK clk   slow  sinks  19702  insertion  4.291 ns (at most 5.100)  spread  0.701 ns (at most 0.700)  MISS

Both ends are top registers behind clock gates. The tree builder is given
each gated net as a net of its own, and builds each tree as deep as its
own size needs, so the registers behind a small gate arrive before those
behind a large one. After the tree, the gate taps of T12 spread from 3.682
to 4.364 ns, wider than the lanes (3.810 to 4.201 ns).

3 Fix
=====

Before the taps are balanced to the lanes, every clock gate of ``clk`` is
brought to the latest gate's mean register arrival by delay cells at its
clock input. The delay of each cell kind is measured once, on the first
gate that takes it, and the cells for all gates then go in together; a
gate that ends more than 20 ps past the latest one loses its last cell. In
T13, 113 gates took 265 cells, and six were taken out again. After the
tree the gate taps spread from 4.200 to 4.387 ns and the whole hierarchy
over 0.414 ns.

4 Routed
========

T13 was routed (``make top-final TOP_RUN=X4 LANE_RUN=E4``) and checked
flat across the hierarchy with L13 (``make flat-clock flat-timing``). The
figures are given below.

========================================  ==========  ==========
Figure                                    T12         T13
========================================  ==========  ==========
clk insertion delay, slow                 4.291 ns    4.399 ns
clk spread across the hierarchy, slow     0.701 ns    0.454 ns
Flat setup, functional, slow              not run     +0.240 ns
Flat hold, functional, fast               not run     +0.041 ns
Flat setup and hold, shift                not run     +2.136 and +0.041 ns
========================================  ==========  ==========

The spread of T13 meets the 0.55 ns that the closure aimed at, with
insertion still within 5.1 ns. The gate balance went into the scripts of
the closing run (runs/T14.rst).
