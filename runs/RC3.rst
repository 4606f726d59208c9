.. ==================================================================
.. RC3.rst
.. Long nets: what decides the delay agreement, and the flow's answer
.. ==================================================================

==============================================================
RC3: repeaters, strong drivers and shared ties on long nets
==============================================================

1 Why
=====

Release 1.1 (closing run T18: lane L17, top T18) left the specification's
long-net agreement (section 8.5) at 84.8% of the lane's and 82.2% of the top's
nets over 200 um within 10%, against 90%. runs/RC1.rst and runs/RC2.rst
worked on the estimate four times. This fifth attempt works on the routed
design's nets: it asks which nets miss, and changes the flow so that fewer
nets are of that kind.

2 Probe of release 1.1
======================

``make long-nets`` (``flow/techsetup/long_net_probe.py``) reads the work
folders that ``make rc-agreement`` leaves, the routed database and the
synthesized netlist. For every net that the agreement judges, it writes the
stage delay error, the driver cell and drive strength, whether repair
inserted or resized the driver, the routed length and its share on each
layer, and the coupling share of the extracted capacitance, with the
neighbour that couples most. It was run on T18's databases (the lane's
after its ECO) before any flow change. The tables below are its output.

2.1 Lane (L17): 869 nets judged, 737 within 10%
-----------------------------------------------

::

  Driver kind and drive strength
    driver                   nets  within   share  median error  median |error|
    buffer x1                 327     267   81.7%         -1.4%            4.0%
    buffer x2                  28      27   96.4%         -0.6%            3.0%
    buffer x4                  13      12   92.3%         -0.7%            3.0%
    buffer x8                   2       1   50.0%         -6.7%           11.0%
    buffer x16                141     141  100.0%         -0.4%            1.1%
    flop x1                    91      80   87.9%         +0.1%            2.5%
    logic x1                  252     196   77.8%         -0.3%            5.2%
    logic x2                   15      13   86.7%         +1.8%            4.1%

  Routed length (um)
    200 to 300                484     434   89.7%         +0.0%            2.6%
    300 to 400                153     137   89.5%         -1.4%            3.0%
    400 to 500                 82      65   79.3%         -2.8%            4.6%
    500 to 700                 73      50   68.5%         -1.2%            4.3%
    700 and over               77      51   66.2%         -5.4%            5.9%

  Share of the length on Metal4 and Metal5
    under 25%                 179     154   86.0%         -1.3%            2.9%
    25 to 50%                 145     134   92.4%         -0.1%            2.6%
    50 to 75%                 255     233   91.4%         -0.7%            3.0%
    75% and over              290     216   74.5%         -0.6%            4.6%

  Coupling share of the extracted capacitance
    under 40%                 592     548   92.6%         +0.8%            2.4%
    40 to 50%                 170     144   84.7%         -4.1%            4.2%
    50 to 60%                  81      41   50.6%         -9.9%            9.9%
    60% and over               26       4   15.4%        -16.3%           16.3%

  Repair of the driver
    none                      498     394   79.1%         -0.6%
    resized                    10      10  100.0%         -0.0%
    inserted                  361     333   92.2%         -0.9%

2.2 Top (T18): 3,431 nets judged, 2,819 within 10%
--------------------------------------------------

::

  Driver kind and drive strength
    driver                   nets  within   share  median error  median |error|
    buffer x1                 626     470   75.1%         -1.3%            5.1%
    buffer x2                  69      57   82.6%         -2.1%            4.6%
    buffer x4                 851     716   84.1%         -2.4%            5.0%
    buffer x8                 780     676   86.7%         -2.6%            4.6%
    buffer x16                178     171   96.1%         -1.1%            1.8%
    flop x1                   557     468   84.0%         -0.4%            5.1%
    flop x2                    57      57  100.0%         -1.7%            2.6%
    lane                       44      44  100.0%         -0.1%            1.5%
    logic x1                  261     156   59.8%         -3.0%            7.6%
    logic x2                    8       4   50.0%         -0.2%           11.9%

  Routed length (um)
    200 to 300               1385    1194   86.2%         -0.9%            4.0%
    300 to 400                827     622   75.2%         -1.9%            5.6%
    400 to 500                883     716   81.1%         -2.7%            5.0%
    500 to 700                303     259   85.5%         -2.8%            5.0%
    700 and over               33      28   84.8%         -3.8%            4.8%

  Share of the length on Metal4 and Metal5
    under 25%                 930     777   83.5%         +0.1%            4.1%
    25 to 50%                 246     226   91.9%         -1.2%            2.9%
    50 to 75%                 405     371   91.6%         -1.5%            3.6%
    75% and over             1850    1445   78.1%         -3.2%            5.6%

  Coupling share of the extracted capacitance
    under 40%                1064     872   82.0%         +3.0%            4.2%
    40 to 50%                 539     500   92.8%         -0.7%            3.3%
    50 to 60%                 727     664   91.3%         -2.4%            3.9%
    60% and over             1101     783   71.1%         -6.7%            6.9%

  Repair of the driver
    none                      935     726   77.6%         -0.8%
    resized                    64      60   93.8%         -1.4%
    inserted                 2432    2033   83.6%         -2.0%

2.3 What separates the misses
-----------------------------

Each figure alone was scored by the area under the ROC curve: the chance that
a net outside 10% has a larger value than a net inside (0.5: no separation;
below 0.5: larger values miss less).

==========================  ======  ======
Figure                      Lane    Top
==========================  ======  ======
coupling share              0.696   0.591
largest single neighbour    0.680   0.548
routed length               0.672   0.544
total capacitance           0.670   0.563
share on Metal4 and Metal5  0.645   0.565
share on Metal5             0.635   0.572
driver of drive strength 1  0.613   0.592
drive strength              0.384   0.408
driver repaired             0.373   0.458
==========================  ======  ======

- The coupling share separates best. Nets with more than half their
  capacitance in coupling are within 10% for 50.6% and 15.4% (lane) and
  71.1% above 60% (top); the estimate is low on them (median -9.9% to
  -16.3%).
- The driver is the second figure, and the one the flow decides. Drivers of
  drive strength 1 put 75 to 82% of their nets within 10% (logic x1 at the
  top: 59.8%); x16 buffers put 96 to 100%. Nets whose driver repair inserted
  or resized do better than those it left alone (92.2% against 79.1% in the
  lane).
- Length matters in the lane, where nets over 500 um are within 10% for
  66 to 69%. The top, which has had repeaters at 500 um since T8, has no
  such step.
- The layer share adds little beyond length: nets mostly on Metal4 and
  Metal5 are the long ones.
- 691 of the lane's 933 nets routed over 200 um (those without a driver arc
  included) and 1,522 of the top's 3,601 have a driver of drive strength 1.

The estimate's capacitance of the judged nets is within 21.5% (lane) and
28.9% (top) of the extraction for 90% of them. The stage error follows the
capacitance error with a correlation of 0.88 (lane) and 0.82 (top), and with
a median ratio of 0.53 and 0.38: the share of the stage delay that the wire's
capacitance carries. A weak driver makes that share large, and the coupling
error then reaches the stage delay at nearly full weight. doc/techsetup.rst,
section 3.7, derives the repeater length and the driver rule from these
figures and the kit's values.

2.4 The net ``_03324_`` and the lane's worst path
-------------------------------------------------

``_03324_`` is 970 um long, on Metal4 and Metal5, driven by
``_22292_`` (``sg13g2_nand2_1``), and lies on the lane's worst path at
sign-off. Its driver's arc took 1.78 ns extracted against 1.41 ns
estimated (``delays_*.tsv`` of T18's agreement), and the whole stage to
its worst load 1.882 ns against 1.468 ns. The sign-off command's
slow functional report of T18 (``timing/func/slow_1p08V_125C/setup.rpt``)
gives the path as below, clock lines left out:

::

  Startpoint: g_stream[0].u_debinarizer.inflight_step[1]$_DFFE_PN1P_
  Endpoint: g_stream[0].u_neighbour.window_word[53]$_DFF_P_
  Fanout       Cap      Slew     Delay      Time   Description
       5   26.4365    0.1836    0.4341    2.1426 ^ g_stream[0].u_debinarizer.inflight_step[1]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1)
       5   36.3641    0.1389    0.1846    2.3271 v _18230_/Y (sg13g2_inv_2)
       2    9.2353    0.1555    0.1841    2.5112 ^ _18231_/Y (sg13g2_nor2_1)
       2    7.3999    0.1059    0.1480    2.6591 v _18267_/Y (sg13g2_nand2_1)
       8   63.2009    0.3309    0.3709    3.0300 v place10140/X (sg13g2_buf_1)
       8   38.6370    0.2886    0.3949    3.4249 ^ _22264_/Y (sg13g2_inv_1)
       4  245.9150    2.2764    1.8747    5.2996 v _22292_/Y (sg13g2_nand2_1)
       1    5.0690    0.3768    0.4664    5.7660 ^ _22293_/Y (sg13g2_nand4_1)
       1    3.2303    0.0969    0.1423    5.9083 v _22294_/Y (sg13g2_nor3_1)
       2   27.6950    0.3886    0.2094    6.1177 ^ _22307_/Y (sg13g2_nand4_1)
       3   20.7392    0.1193    0.3208    6.4385 ^ _22312_/Y (sg13g2_nand2b_2)
       3   17.7619    0.3088    0.1571    6.5956 v _22313_/Y (sg13g2_nor2_1)
       8   36.5685    0.1977    0.3438    6.9394 v place9466/X (sg13g2_buf_1)
       2   18.4859    0.5548    0.5280    7.4674 ^ _22332_/Y (sg13g2_nor4_1)
       2   12.8277    0.2305    0.3161    7.7835 v _22378_/Y (sg13g2_nand2_1)
       2   17.1220    0.2656    0.3039    8.0874 ^ _22379_/Y (sg13g2_nor2_1)
       2   55.6531    0.5558    0.5830    8.6704 v _22380_/Y (sg13g2_a22oi_1)
       2   18.1150    0.2471    0.3249    8.9953 ^ _22381_/Y (sg13g2_inv_1)
       1    3.4175    0.0910    0.1371    9.1324 v _23414_/Y (sg13g2_nand2_1)
       1    2.9452    0.1166    0.0799    9.2124 ^ _23415_/Y (sg13g2_o21ai_1)
                      0.1166    0.0001    9.2125 ^ g_stream[0].u_neighbour.window_word[53]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          9.5711   data required time
                                          0.3586   slack (MET)

A ``sg13g2_nand2_1`` drives 246 fF there, with 2.28 ns of slew: 1.87 ns of
the path's 7.50 ns of data delay.

3 Flow changes
==============

The bounds are derived in doc/techsetup.rst, section 3.7, from the figures
of section 2 and the kit's values. In short: the estimate's capacitance of a
long net is within 29% of the extraction for 90% of the nets, so the wire's
capacitance may carry at most 35% of a stage's delay for the stage to stay
within 10%. A cell of drive strength 1 reaches that share within 200 um; a
``sg13g2_buf_4`` reaches it at about 510 um.

a. Repeaters: ``repair_design -max_wire_length 500`` at placement, now at
   both levels (the top had it since T8).
b. Drivers: after the placement repair and after the tree's repair, every
   signal net whose pins span 120 um or more gets a driver at least as
   strong as ``sg13g2_buf_4``: weaker buffers and inverters are resized to
   x4, and other weaker cells get a ``sg13g2_buf_4`` at their output.
   Before detailed routing the rule takes each net's global route
   (160 um), and the lane's routed ECO the routed length (200 um).
c. Spacing: not added; see section 5.
d. Shared reset ties: after global placement, the reset pins that synthesis
   tied high are grouped in squares of 30 um, and each group of up to 8
   keeps one ``sg13g2_tiehi`` at its centre. The SRAMs' constant pins keep
   their own ties.

3.1 Lane run L18 (the flow's first run with a, b and d)
-------------------------------------------------------

L18 ran from synthesis with the rules of placement and the tree (the rules
before detailed routing and in the ECO came after it, from what L18 and
T19 showed).

- Ties: 3,002 reset pins on 648 shared ties. ``sg13g2_tiehi`` cells went
  from 3,133 to 779, and their area from 22,738 to 5,654 um2.
- Drivers: at placement 604 buffers and inverters resized to x4 and 701
  other drivers buffered; after the tree 50 and 83 more.
- Cells (final, after the ECO): 27,025 against L17's 28,460; standard-cell
  area 505,385 against 503,563 um2. The buffers took back what the ties
  gave (17,105 um2 of buffers against 17,084 um2 of ties at the tree).
- Stage margins at the slow corner: placement +1.041 ns, tree +0.924 ns,
  global route +0.269 ns (L17: +0.948, +0.529, +0.309). Global route
  without overflow, 18.88% of capacity used (L17 20.18%).
- One net routed over 200 um kept a driver of drive strength 1:
  ``net9806``, driven by the placement buffer ``place9807``
  (``sg13g2_buf_1``), 200.4 um routed on a span under 120 um.

3.2 Top run T19 (the new flow, on L17's lane views)
---------------------------------------------------

- Drivers: at placement 1,090 resized and 1,364 buffered; after the tree
  73 and 137 more. Ties: 73 reset pins on 22 shared ties (342 to 291).
- Stage margins: +1.059 / +0.779 / +0.455 ns (T18: +1.059 / +0.644 /
  +0.522).
- Eight nets routed over 200 um (210 to 265 um) kept a driver of drive
  strength 1: five placement buffers and two fanout buffers of the repair
  after global routing, and one ``sg13g2_nor2b_1``. A rule on the global
  route before detailed routing took 28 drivers on T19's global route,
  these among them, in a session of its own. Measured on L18 and T19, the
  routed length of the long nets is at most 1.07 to 1.10 times their global
  route for 99% of them, and a global route of 160 um covers all of them but
  one top net. That rule (``flow/common/pre_detail_route.tcl``) and the same
  rule on the routed length in the lane's ECO are part of the release.

4 The estimate
==============

4.1 What the new nets showed
----------------------------

On L18 with release 1.1's estimate, ``make rc-agreement``'s lane check gave:

::

  RC AGREEMENT lane FAIL setup WNS: estimated +0.270 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.924 ns (TNS 0.000) on 6_final.odb, difference -0.655 ns, limit 0.26 ns
  RC AGREEMENT lane PASS net delay: 888 of 936 nets longer than 200 um within 10% (94.9%), limit 90%

The long nets now agreed, but the WNS did not. The estimate's worst path
(``g_stream[0].u_input.words_left[3]`` to ``u_decoder.stage2_bits[4]``)
has 40 stages on short nets, and arrives at 9.365 ns estimated against
8.616 ns extracted. Each stage is 10 to 20 ps slow: for example
``_18322_/Y`` (``sg13g2_nand4_1``) drives 19 fF estimated against 16 fF
extracted. By extracted capacitance, the estimate over extraction (slow
corner) was:

==================  ======  ===============  ===============
Extracted C         Nets    Estimate / ext.  Excess (median)
==================  ======  ===============  ===============
under 1 fF          5,619   2.74             1.24 fF
1 to 2 fF           4,693   1.78             1.24 fF
2 to 5 fF           6,574   1.40             1.43 fF
5 to 10 fF          5,049   1.22             1.72 fF
10 to 20 fF         3,165   1.16             2.36 fF
20 to 50 fF         1,588   1.02             0.74 fF
50 fF and over      314     0.91             -6.71 fF
==================  ======  ===============  ===============

L17 gave the same ratios (2.76, 1.79, 1.38, 1.22, 1.16, 1.02, 0.93). In
release 1.1 this pessimism on short nets and the optimism on long nets
with weak drivers met on different paths, and the WNS figures came out
0.050 ns apart. The excess grows with the pin count, 1.10 fF at 2 pins to
3.21 fF at 8 (L18, nets under 20 fF): the tool takes each pin to the centre
of its gcell (7.2 um) and joins gcells centre to centre.

4.2 The pin term
----------------

The form changes by one term: every net's estimate loses a fitted
capacitance per pin, down to at most 30% of the tool's own total. The term
is fitted on the nets under 200 um, before the coupling term is fitted on
the long ones, and is bounded by one gcell of Metal2 at the table's value.
``make rc-fit`` on L18, an early run of the new flow (output of
``rc_coupling.py fit``):

::

  Pin term on 25997 nets under 200 um: 0.4285 fF a pin (bounds 0 to 1.0443, one 7.2 um gcell of Metal2)
    per-layer table                wire C within 10%:  14.2%, median +43.4%, sum +29.3%
    with the pin term              wire C within 10%:  24.2%, median +3.0%, sum +2.2%

  Layer      ground          bounds   coupling          bounds   occupancy   (fF/um)
  Metal2     0.0917  0.0815-0.1578     0.1693  0.0000-0.1693       0.180
  Metal3     0.1053  0.0781-0.1539     0.1987  0.0000-0.1987       0.234
  Metal4     0.0786  0.0755-0.1517     0.1705  0.0000-0.1761       0.342
  Metal5     0.0932  0.0744-0.1239     0.1938  0.0000-0.1938       0.250

The per-layer table was fitted on L18 as well: its common capacitance scale
went from 0.881 (L9) to 0.892, and the layers' values moved by about 1%.

On L18 itself, which the fit saw, the estimate then gave WNS 0.158 ns apart
and 95.4% of the long nets within 10%. On the top run T19, which it did not
see:

::

  RC AGREEMENT top PASS setup WNS: estimated +0.798 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.776 ns (TNS 0.000) on 6_final.odb, difference +0.022 ns, limit 0.26 ns
  RC AGREEMENT top PASS net delay: 3124 of 3426 nets longer than 200 um within 10% (91.2%), limit 90%

T19's first agreement run, on release 1.1's code, stopped on a clock trunk
net whose estimate had lost its 518 um Metal5 segment (section 3.3 of
doc/techsetup.rst); the estimate now puts such segments back.

5 Spacing
=========

Section 2c of the plan allowed a non-default rule with double spacing on
Metal4 and Metal5, if coupling to a parallel long net still decided the
misses after repeaters and drivers. The probe of the closing run T21
(section 6) shows that it does not:

- At the lane, the coupling share still separates the misses best (area
  under the ROC curve 0.674), but only 44 of the 955 judged nets have 60%
  or more of their capacitance in coupling, and 33 of them are within 10%.
  Were every such net brought within 10%, the lane's 95.8% would gain at
  most 1.2 points.
- At the top, the coupling share does not separate the misses (0.476).
  They fall both among nets with little coupling, which the estimate puts
  high (under 40%: 85.1% within, median +3.4%), and among nets with much
  (60% and over: 87.8% within, median -5.1%). Spacing long nets apart would
  move the second group and not the first.

No spacing rule was added. A rule would also take tracks that global
routing would have to reserve, with no figure here that asks for it.

6 Closing run T21
=================

The closing run of release 1.2 (``make signoff`` of commit ``0fe3a36``,
lane L19 and top T21, runs/T21.rst) judged the estimate on databases that
the fit (L18) never saw:

::

  RC AGREEMENT lane PASS setup WNS: estimated +0.795 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.823 ns (TNS 0.000) on 6_final.odb, difference -0.029 ns, limit 0.26 ns
  RC AGREEMENT lane PASS net delay: 915 of 955 nets longer than 200 um within 10% (95.8%), limit 90%
  RC AGREEMENT top PASS setup WNS: estimated +0.646 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.482 ns (TNS 0.000) on 6_final.odb, difference +0.164 ns, limit 0.26 ns
  RC AGREEMENT top PASS net delay: 3085 of 3386 nets longer than 200 um within 10% (91.1%), limit 90%
  LONG NET DRIVERS lane PASS: 0 of 1025 nets routed over 200 um driven by a cell of drive strength 1 or less
  LONG NET DRIVERS top PASS: 0 of 3543 nets routed over 200 um driven by a cell of drive strength 1 or less

The specification's section 8.5 is met at both levels, for the first time.
The fault runs were caught: every RC value doubled (``rc-agreement-fault``)
and every drive strength below 8 counted as weak (``long-nets-fault``: 793
of 1,025 nets).

The lane's probe, before (L17) and after (L19):

=============================  ============  ============
Figure                         L17           L19
=============================  ============  ============
Judged nets                    869           955
Within 10%                     84.8%         95.8%
Drivers of drive strength 1    691 of 933    0 of 1,025
Nets 500 to 700 um             68.5%         90.9%
Nets 700 um and over           66.2%         94.4%
Coupling share 50 to 60%       50.6%         90.1%
Coupling share 60% and over    15.4%         75.0%
=============================  ============  ============

The top's misses (301 of 3,386) are spread over every driver strength
(x4 and x8 buffers both 90.8% within) and length.

6.1 The lane's worst path after
-------------------------------

The sign-off command's slow functional report of the closing run gives the
lane's worst path at +0.852 ns (T18: +0.359 ns), clock lines left out:

::

  Startpoint: u_decoder.stage2_sum[12]$_DFF_PN0_
  Endpoint: u_decoder.stage1_code[5]$_DFF_PN0_
  Fanout       Cap      Slew     Delay      Time   Description
       3   30.1749    0.2066    0.4500    2.2030 ^ u_decoder.stage2_sum[12]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       6   23.5266    0.1568    0.2065    2.4095 v _24827_/Y (sg13g2_nand2_2)
       1    3.8548    0.0559    0.1711    2.5806 v _24829_/Y (sg13g2_nor2b_1)
       2    9.7608    0.1536    0.1646    2.7452 ^ _24836_/Y (sg13g2_nor2_1)
       1    5.9571    0.0938    0.1354    2.8806 v _24842_/Y (sg13g2_nand2_1)
       1    3.0387    0.0589    0.0854    2.9660 ^ _24843_/Y (sg13g2_nor2_2)
       1    6.3930    0.0817    0.1031    3.0692 v _24862_/Y (sg13g2_nand2_1)
       1   12.6639    0.0635    0.0831    3.1523 ^ _24869_/Y (sg13g2_nand2_2)
       1    6.5298    0.0664    0.0821    3.2344 v _24883_/Y (sg13g2_nand2_2)
       6   41.0969    0.1523    0.1477    3.3821 ^ _24885_/Y (sg13g2_nand2_2)
       1    6.2294    0.0717    0.1128    3.4949 v _24911_/Y (sg13g2_nand2_2)
       2   13.6659    0.0739    0.0814    3.5763 ^ _24913_/Y (sg13g2_nand2_2)
       1    6.2610    0.0584    0.0846    3.6609 v _24937_/Y (sg13g2_nand2_2)
       1    4.6536    0.0486    0.0530    3.7140 ^ _24939_/Y (sg13g2_nand2_2)
       3   28.3981    0.0683    0.1687    3.8827 ^ long_place_10812063/X (sg13g2_buf_4)
       1    6.7782    0.1461    0.1554    4.0381 v _24963_/Y (sg13g2_nand3_1)
       3   30.6007    0.1289    0.1589    4.1970 ^ _24966_/Y (sg13g2_nand2_2)
       2    9.2399    0.0793    0.1181    4.3151 v _24996_/Y (sg13g2_nand2_2)
       2    8.1842    0.0689    0.0703    4.3854 ^ _24998_/Y (sg13g2_nand2_2)
       1    6.1560    0.0812    0.1060    4.4914 v _25026_/Y (sg13g2_nand2_1)
       2   15.0086    0.0755    0.0891    4.5806 ^ _25028_/Y (sg13g2_nand2_2)
       1    6.6697    0.0598    0.0871    4.6677 v _25055_/Y (sg13g2_nand2_2)
       3   14.9503    0.0742    0.0800    4.7477 ^ _25057_/Y (sg13g2_nand2_2)
       2    7.3367    0.0623    0.0890    4.8366 v _25086_/Y (sg13g2_nand2_2)
       2    7.6161    0.0882    0.0895    4.9262 ^ _25098_/Y (sg13g2_nand3_1)
       3   20.2055    0.3053    0.3061    5.2323 v _25111_/Y (sg13g2_nand3_1)
       1    6.2460    0.1121    0.1618    5.3941 ^ _25121_/Y (sg13g2_nand3_1)
       2    8.5364    0.0666    0.1199    5.5140 v _25122_/Y (sg13g2_nand2_2)
       3   15.3019    0.0827    0.0836    5.5975 ^ _25172_/Y (sg13g2_nand2_2)
       7   35.1967    0.1902    0.2035    5.8010 v _25174_/Y (sg13g2_nand2_2)
       6   19.9206    0.1169    0.2429    6.0440 v place9365/X (sg13g2_buf_1)
       8   38.7964    0.1175    0.2343    6.2783 v place9364/X (sg13g2_buf_2)
       6   35.0286    0.1884    0.2738    6.5521 v place9363/X (sg13g2_buf_1)
       8   37.8903    0.2031    0.3142    6.8662 v place9362/X (sg13g2_buf_1)
       8   29.9013    0.1629    0.2857    7.1520 v place9361/X (sg13g2_buf_1)
       1    9.4228    0.1035    0.1349    7.2869 ^ _26271_/Y (sg13g2_nand2_1)
       2    9.0195    0.1072    0.1522    7.4391 v _26272_/Y (sg13g2_nand2_1)
       2    7.7990    0.0890    0.1109    7.5500 ^ _26296_/Y (sg13g2_nand3_1)
       1    3.9430    0.0665    0.0976    7.6476 v _26301_/Y (sg13g2_nand2_1)
       2   10.8652    0.1203    0.1017    7.7493 ^ _26302_/Y (sg13g2_nand2_1)
       2   13.8119    0.2327    0.2674    8.0167 v _26303_/Y (sg13g2_nand3_1)
       1    3.6951    0.0817    0.1295    8.1462 ^ _26304_/Y (sg13g2_nand2_1)
       1   25.5000    0.3732    0.3731    8.5194 v _26305_/Y (sg13g2_nand3_1)
       1    7.8742    0.0569    0.2739    8.7933 v _26306_/Y (sg13g2_nor2b_2)
                      0.0569    0.0005    8.7938 v u_decoder.stage1_code[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                          9.6462   data required time
                                          0.8524   slack (MET)

It is the arithmetic decoder's own logic, on short nets; the buffers
``place9361`` to ``place9365`` drive local fanout trees under 40 fF, not
long nets. The path of T18 through ``_03324_`` is not among the ten paths
of that report.

6.2 The net ``_03324_`` after
-----------------------------

``_22292_`` (``sg13g2_nand2_1``) now drives a 7.1 um stub to
``long_place_5312008`` (``sg13g2_buf_4``), which drives ``_03324_``
(221 um, 74% on Metal4 and Metal5) to its near load and to the repeater
``wire11883`` (``sg13g2_buf_8``), and that drives ``net11882`` (734 um)
to the far loads. From the agreement's delay tables (driver arc plus wire
to the worst load, slow corner):

==================================  ==========  ==========  ======
Stage                               Estimated   Extracted   Error
==================================  ==========  ==========  ======
T18: ``_03324_`` (970 um)           1.468 ns    1.882 ns    -22.0%
T21: ``long_place_net_5312007``     0.156 ns    0.150 ns    +3.6%
T21: ``_03324_`` (221 um)           0.199 ns    0.207 ns    -3.8%
T21: ``net11882`` (734 um)          0.235 ns    0.213 ns    +10.6%
==================================  ==========  ==========  ======

The same connection takes 0.570 ns extracted, against 1.882 ns for the one
stage before. ``net11882`` is one of the lane's 40 misses. (Section 2.4
gave T18's stage at 1.78 ns: the driver's arc alone; the table adds the
wire to the worst load, as the agreement does.)
