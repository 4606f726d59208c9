.. ==================================================================
.. P1.rst
.. Top worst paths and lane IR hot spot of T21
.. ==================================================================

=====================================================
P1: the top's worst paths and the lane's IR hot spot
=====================================================

1 Scope
=======

This record reads the closing run of release 1.2 (lane L19, top T21,
runs/T21.rst) against release 1.1 (lane L17, top T18), whose build was
still on disk. It looks for the cause of the two figures that T21 left
unexplained: the top's setup slack, down from +0.603 to +0.482 ns, and the
lane's IR drop bound at default activity, up from 1.408% to 2.386% on VSS.
No flow file was changed. The top's ten worst paths at the slow corner come
from the sign-off command's functional report
(``timing/func/slow_1p08V_125C/setup.rpt``) and from sta sessions on the
final databases with the slow SPEF of ``make views``, the functional SDC
and the lane's slow model, which reproduce the command's +0.4820 ns (T21)
and +0.6138 ns (T18, ``m_axi_awready``) exactly.

2 Top: the m_axi_awready paths
==============================

At T21, nine of the ten worst setup endpoints start at ``m_axi_awready``
(``u_write.outstanding[2..4]``, ``u_write.selected[*]``,
``u_write.next_stream[0]``, +0.482 to +0.671 ns), and one is the prefetch
SRAM's read data (``g_prefetch[1].u_prefetch.data_word[63]``, +0.622 ns,
T18 +0.853 ns). At T18 the worst was ``pic_done_ready`` into
``u_completion_cdc.u_held_gate`` (+0.603 ns), and the worst
``m_axi_awready`` path was +0.614 ns. The head of the worst path at T21,
from the command's report:

::

                              3.9000    8.0731 ^ input external delay
     1   23.2051    0.0602    0.0311    8.1041 ^ m_axi_awready (in)
     1    3.4989    0.0596    0.6054    8.7095 ^ hold14706/X (sg13g2_dlygate4sd3_1)
     2   21.9056    0.1497    0.1999    8.9094 ^ input974/X (sg13g2_buf_1)
     1    4.8897    0.0690    0.1672    9.0766 ^ _11731_/Y (sg13g2_nand2b_1)
     2   35.6337    0.0790    0.1907    9.2673 ^ long_place_26012969/X (sg13g2_buf_4)
     2   11.2981    0.1975    0.2365    9.5038 v _11732_/Y (sg13g2_nand3b_1)
     8   48.0536    0.6409    0.6098   10.1136 ^ _11733_/Y (sg13g2_a21oi_1)

The stages of the same connection in both runs are compared below (slow
corner, ns).

=====================================  ========  ========  ========
Stage                                  T18       T21       Change
=====================================  ========  ========  ========
Reference arrival plus 3.9 ns          8.0835    8.0731    -0.010
Port net                               0.0436    0.0311    -0.013
``hold14706`` (dlygate4sd3_1)          none      0.6054    +0.605
``input974`` (buf_1)                   0.1347    0.1999    +0.065
``_11731_`` (nand2b_1)                 0.2436    0.1672    -0.076
``long_place_26012969`` (buf_4)        none      0.1907    +0.191
``_11732_`` to ``_12360_``             2.2837    1.6894    -0.594
``_17205_`` to the D pin               0.4025    0.3591    -0.043
Data arrival                           11.1917   11.3158   +0.124
Required time                          11.8055   11.7978   -0.008
Slack                                  +0.6138   +0.4820   -0.132
=====================================  ========  ========  ========

The logic after the buffer is faster at T21: ``_11733_`` drives 48 fF
instead of 78 fF, and T18's ``place8063`` (``sg13g2_buf_1``, 0.543 ns) is
gone. The one stage that costs the slack is ``hold14706``, a hold delay
cell that the tree stage's timing repair (``repair_timing_helper`` in
flow/common/post_cts.tcl, present in ``4_cts.odb``) put on the port net,
ahead of the input buffer. Every path from ``m_axi_awready`` passes it. The
hold path that it serves is the short branch through ``_11776_`` into
``u_write.w_allowed[0]``. T18 fixed the same endpoint with ``hold13205`` on
that branch alone, after ``input974``, so its setup paths were untouched.
With ``hold14706`` taken out in an sta session on the T21 database
(``remove_buffers``), the figures are:

==================================================  ==========  ===========
Figure (T21 database)                               As built    Without it
==================================================  ==========  ===========
Setup, ``u_write.outstanding[3]``, slow             +0.482      +1.088
Setup, worst from ``m_axi_*``, slow                 +0.482      +0.705
Hold, ``u_write.w_allowed[0]``, fast                +0.271      +0.030
Hold, worst from ``m_axi_*``, fast                  +0.076      +0.030
==================================================  ==========  ===========

Without the cell, hold is met at sign-off by 0.030 ns, under the flow's
``HOLD_SLACK_MARGIN`` of 0.08 ns, so the repair was entitled to a fix. It
chose the trunk. Why it chose the trunk here and the branch at T18 was not
found: the repair's own log does not name the pin it buffers.

3 Top: the long-net driver rule on these paths
==============================================

``long_place_26012969`` was placed by the driver rule at placement
(``fulnek_long_net_drivers place``, pin span of 120 um or more). It drives
``_08084_``, routed 182.9 um with a pin span of 181.3 um, so not a long net
by the specification's 200 um. At T18 the ``sg13g2_nand2b_1`` drove the same
net itself in 0.244 ns. At T21 the gate and the buffer take 0.358 ns
together, so the rule costs about 0.11 ns on the worst path. (Taking the
buffer out in sta as well gives +1.279 ns on ``u_write.outstanding[3]``, a
gain of 0.19 ns, but the session then drops the stub's parasitics and keeps
the net's, so the 0.11 ns from the two runs is the better figure.)

Over the whole top, the rule's buffers drive routed nets as follows (T21,
``fulnek_routed_length`` of flow/common/long_nets.tcl on ``6_final.odb``).

===============  =======  ========  ===========  ===========  ========  ========
Stage            Buffers  Under     100 to       150 to       200 to    300 um
                          100 um    150 um       200 um       300 um    and over
===============  =======  ========  ===========  ===========  ========  ========
Placement        1,353    15        179          353          343       463
Clock tree       123      0         46           38           20        19
Global route     0        0         0            0            0         0
===============  =======  ========  ===========  ===========  ========  ========

So 631 of the 1,476 buffers serve nets that route under 200 um. Only two of
them have less than 1.0 ns of setup slack at their output:
``long_place_26012969`` (+0.482 ns) and ``long_place_25212961`` on
``_07994_`` (166.0 um, +0.705 ns). The rule is not what moved the top's
worst slack, and the top signs off at +0.482 ns with it, so no change to
the rule's bound (``FULNEK_LONG_NET_UM``, 120 um, in
flow/techsetup/techsetup.mk) is proposed from these paths.

A candidate fix at the cause, not tried: keep the tree stage's hold repair
off the input port nets (for example ``set_dont_touch`` on the nets of the
``m_axi_*`` inputs in flow/common/post_cts.tcl before
``repair_timing_helper``, released after it), so that the delay lands on the
branch that needs it, as at T18. Its effect on the other 70 hold cells on
input port nets at T21 (69 at T18), most on ``m_axi_rdata``, was not studied.

4 Lane: the worst IR terminal at default activity
=================================================

The lane's own analysis of ``make ir-hierarchy``
(``own-signoff/6_final/ir/lane.log``) gives:

::

  IR lane  VSS  default activity  power  108.31 mW  worst drop  27.552 mV (2.296%)

The worst terminals are ``u_decoder.stage2_sum[17]`` and
``u_decoder.stage2_carry[18]`` at (566.34, 1225.02) um, on the Metal1 rail
at y = 1224.72 um between rows 323 and 324 (``lane.default.VSS.csv``).
T18's worst was ``u_decoder.stage2_sum[17]`` on the same rail, at
(571.14, 1225.02) um and 15.899 mV. The rail is a single Metal1 shape
(0.44 um wide, the lane's whole width). The VSS TopMetal1 straps either
side, at x = 541.7 to 543.9 and 617.3 to 619.5 um (pitch 75.6 um), each
carry a full stack (Via1 to TopVia1, ``via1_2_2200_440_1_5_410_410`` up to
``via5_6_2200_440_1_2_840_840``) onto this rail. No via or strap is
missing.

The drop along the rail (T21, default activity) is not that of a
continuous rail:

::

  547.9200 0.84 mV FILLER_323_1141
  548.8650 26.20 mV _25660_
  ...
  618.0970 4.78 mV _30135_
  620.6200 1.21 mV _30221_

The step of 25 mV between two terminals 1 um apart would need about 80 mA
through the rail, against 90 mA for the whole lane. At both steps a cell
in the row above (``R0``) and one in the row below (``MX``) have their
ground pin stubs at the same x across the rail: ``_25497_``
(``sg13g2_a21oi_1``) and ``_25660_`` (``sg13g2_nand2_1``) at 548.5 um,
``_30221_`` and ``_30222_`` at 620.1 um. The sign-off command's own VSS
solve of the lane at the workload (``ir/VSS.current.csv``) shows the same
break, with almost no current through it:

::

  Metal1,547.3250,1224.7200,Metal1,548.4800,1224.7200,7.045e-06
  Metal1,548.4800,1224.7200,Metal1,548.4850,1224.1920,7.045e-06
  Metal1,548.4850,1224.1920,Metal1,548.7400,1225.1000,3.289e-10

The solver therefore feeds the rail between the two breaks through one via
stack only. At T18 the breaks were at 543.6 and 599.2 um, with the same
pattern of stubs (``_25482_`` and ``_25483_``, ``_30006_`` and
``_30132_``). Moving ``_25497_`` by one site (0.48 um) in an sta session
and solving VSS again gives:

=============================================  ==========  =============
Figure (T21 lane, default activity, VSS)       As built    ``_25497_``
                                                           moved 0.48 um
=============================================  ==========  =============
Worst drop on the rail at y = 1224.72 um       27.552 mV   7.40 mV
Worst drop of the lane                         27.552 mV   19.534 mV
Lane's worst drop                              2.296%      1.63%
=============================================  ==========  =============

The new worst lies on the rail at y = 1179 um, at another such pair.

The current on the cut-off piece comes from a few registers, not from
strong drivers. At default activity the timer propagates high toggle rates
into the arithmetic decoder's sum (runs/IR2.rst, section 2). The cells on
rows 323 and 324 between the breaks, from an sta power session at the
typical corner:

==============================================  ===========  ===========
Figure                                          T18 (L17)    T21 (L19)
==============================================  ===========  ===========
Span of the piece (um)                          543.6-599.2  548.5-620.1
Cells on the piece                              27           31
Power of those cells, default activity          329.7 uW     626.8 uW
``u_decoder.stage2_sum[17]``                    156.3 uW     158.9 uW
``u_decoder.stage2_carry[18]``                  elsewhere    107.2 uW
``sg13g2_buf_8`` or ``_16`` on rows 323, 324    none         none
``long_*`` drivers on rows 323, 324             none         none
Worst drop of the lane, VSS                     15.899 mV    27.552 mV
==============================================  ===========  ===========

The drop rose by 1.73 times as the piece's power rose by 1.90 times,
because placement put ``u_decoder.stage2_carry[18]`` beside
``u_decoder.stage2_sum[17]``, on the same piece. The power grid is complete
there, and no cluster of ``sg13g2_buf_16`` or new ``sg13g2_buf_4`` drivers
is involved. The bound is set by how the solver joins two ground pin stubs
across the rail. No change to the grid or to placement is justified by
it. The workload figure (0.534%) and the command's own drop rest on the
same solver and were not corrected.

5 Not done
==========

* The ``m_axi_*`` figure of -0.225 ns against T16 is the netlist column of
  ``make views-accuracy`` (doc/integration.rst, section 5). That run's
  paths were not read; the command's own figure moved by -0.132 ns
  (T18 to T21), and T16 and T18 have the same top.
* Why the hold repair buffered the port net at T21 and the branch at T18
  was not found, and the candidate fix of section 3 was not run.
* The what-if figures come from ``remove_buffers`` and a moved cell in sta
  sessions without re-extraction, so they are estimates.
* The solver's handling of overlapping ground stubs was shown by the drop,
  the current file and one moved cell, not read in the solver's source.
  Other pairs on other rails were not counted.
* Hold at the fast corner was read for the ``m_axi_awready`` paths only.
