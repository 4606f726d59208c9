.. ==================================================================
.. T22.rst
.. Base run with spare cells and the release-1.2 review fixes
.. ==================================================================

============================================
Runs L20 and T22: the base with spare cells
============================================

1 What changed
==============

L20 and T22 are ``make lane-final top-final`` of the spare commit
``9576ca1``, the last base-flow commit of release 1.3, built in a clean
clone (the later commits change only the ECO, the checks and the
documents). Against release 1.2 (L19, T21, runs/T21.rst) the base flow
changed in three ways:

* Spare groups after global placement at both levels (doc/techsetup.rst,
  section 3.8).
* The post-tree repair keeps input ports' own nets, so a hold delay goes on
  the branch that needs it (runs/P1.rst, section 2).
* The routed-length walk of the long-net rule is one procedure,
  ``flow/common/routed_length.tcl``, with results equal to release 1.2's.

Two earlier trials of the same change were stopped. In L20's first try the
lane's routed ECO failed the sign-off command's parasitics check:

.. code-block:: text

   fail slow_1p08V_125C: 60 of 27022 loaded nets have no or partial parasitics (unrouted or open?): spare_r5_c4_tie0, ...

Each tie net had the name of its tie cell, so a SPEF node ``spare_r5_c2_tie0:25``
read as pin ``25`` of the cell (sta: ``pin spare_r5_c2_tie0:25 not found``).
Tie nets now end in ``_net``. The same trial showed the spares without
supply connections (``ODB-0383 ... marked do not touch and will be skipped
in global connections``); the supplies are now connected before the spares
are marked ``dont_touch``.

2 Spares
========

The spare groups of each level are given below.

=====  ======  ======================  ======  ==========  ======================
Level  Groups  Pitch (um)              Cells   Area um2    Farthest point (um)
=====  ======  ======================  ======  ==========  ======================
Lane   30      198.8 x 178.3 (5 x 6)   270     2,776.0     188.6
Top    42      196.5 x 109.0 (21 x 2)  1,302   14,783.7    152.8
=====  ======  ======================  ======  ==========  ======================

The lane holds 30 each of ``sg13g2_buf_4``, ``mux2_2``, ``nand2_2``,
``nor2_2``, ``a21oi_1``, ``inv_2`` and ``antennanp``, with 60 ties. The top
holds 84 ``buf_4``, 252 ``mux2_2``, 252 ``and2_2``, 42 each of ``nand2_2``,
``nor2_2``, ``a21oi_1``, ``o21ai_1``, ``nand4_1`` and ``nor4_1``, 84
``inv_2``, 84 ``antennanp`` and 294 ties. The layout pictures
(runs/fulnek_place.png, runs/fulnek_lane_place.png) outline every group in
magenta.

3 Figures
=========

The table compares L20 and T22 with release 1.2's closing run.

=============================================  ====================  ====================
Figure                                         L19 / T21             L20 / T22
=============================================  ====================  ====================
Lane stage margins, place / tree / GRT (ns)    +0.915/+0.795/+0.795  +0.949/+0.898/+0.859
Top stage margins, place / tree / GRT (ns)     +0.914/+0.551/+0.447  +1.084/+0.634/+0.682
Lane routed setup / hold (ns)                  +0.852 / +0.064       +0.864 / +0.052
Top routed setup / hold (ns)                   +0.482 / +0.038       +0.614 / +0.038
Lane utilization                               52.76%                52.88%
Lane cells / cell area (um2)                   27,004 / 505,347      27,250 / 507,183
Top cells / cell area (um2)                    26,092 / 581,160      27,419 / 597,451
RC agreement lane / top, long nets             95.8% / 91.1%         94.4% / 90.8%
RC agreement lane / top, WNS apart (ns)        0.029 / 0.164         0.108 / 0.086
Lane drop at default activity, VSS             2.296%                1.418%
=============================================  ====================  ====================

Routed figures are the sign-off command's (``signoff run`` in the trial's
build; the lane passed every check, the top every check but ``record``,
whose figures had moved). The top's routed setup rose by 0.132 ns, the
delay cell that P1 found on ``m_axi_awready`` being gone. The lane's drop
bound at default activity fell back to 1.418%: the rail piece of P1 no
longer carries the same cells.

4 Not done here
===============

The ECO on T22 is run E1 (runs/E1.rst). The closing run of release 1.3
rebuilds L20 and T22 from the release commit (runs/T23.rst).
