.. ==================================================================
.. RC4.rst
.. Delay agreement judged on net delay
.. ==================================================================

=============================================
RC4: the delay agreement judged on net delay
=============================================

1 Cause
=======

Up to release 1.3 ``make rc-agreement`` judged each long net on its stage
delay, the driver's worst arc plus the wire delay to the worst load. The RC
tables set only the wire's part, and the driver's arc is nearly equal in the
estimate and the extraction, so the check diluted the wire's error. The
check now judges the net delay: the wire delay from the driver's output pin
to the latest load pin, the load with the largest extracted delay among the
loads that both analyses share (doc/plan.rst, section 8.5). Nets driven by
an input port are judged through the SDC's driving cell.

The old check also left out 72 long nets as "driven by an input port or a
tie cell". Only 6 were port nets (``clk``, ``slc_valid`` and the four
``scan_in``). The other 66 were buffers of the ``scan_en``, ``test_mode``
and ``scan_in`` trees, whose inputs the functional SDC holds constant, so
their arcs were disabled. All 72 are judged now.

2 Databases
===========

Every figure below comes from lane run L22, a build of release 1.4's lane
sources, which are those of release 1.3, at flow variant ``main``:
``5_1_grt.odb`` for the estimate and ``6_final.odb`` for the extraction,
with the arguments of ``RC_AGREEMENT_lane`` in ``mk/techsetup.mk``. Its
final DEF after the routed ECO equals L21's byte for byte (SHA-1
``562314e1``), and under the old judgement its figures equal L21's. The top
was not judged here.

3 Old and new judgement
=======================

r14's ``rc_agreement.py`` and the new one, on the same databases:

::

  old  RC AGREEMENT PASS setup WNS: estimated +0.859 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.967 ns (TNS 0.000) on 6_final.odb, difference -0.108 ns, limit 0.26 ns
  old  RC AGREEMENT PASS net delay: 897 of 950 nets longer than 200 um within 10% (94.4%), limit 90%
  old    stage delay error: median -1.0%, 5th to 95th percentile -9.7% to +6.4%
  old    wire delay alone (not judged): median error -18.6%, 22.9% within 10%
  new  RC AGREEMENT PASS setup WNS: estimated +0.859 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.967 ns (TNS 0.000) on 6_final.odb, difference -0.108 ns, limit 0.26 ns
  new  RC AGREEMENT FAIL net delay: 232 of 1022 nets longer than 200 um within 10% (22.7%), limit 90%
  new    net delay, driver output to latest load: median -18.6%, 5th to 95th percentile -43.8% to +8.5%, 44 estimated high and 746 low
  new    wire capacitance: median -2.3%, 5th to 95th percentile -22.1% to +21.2%, 56.7% within 10%
  new    driven by an input port: 6 nets, 4 within 10%

The extracted net delays of the long nets lie between 2.6 and 180 ps
(median 9.8 ps, 95th percentile 42.3 ps). The estimate is low on 746 of the
790 nets that miss.

4 Fault runs
============

The table below gives each estimate under both judgements. The rows
"every RC value times 2" and "long nets' wire and via R times 1.5" are the
make targets ``rc-agreement-fault`` and ``rc-agreement-fault-resistance``
under the new judgement. The other figures were run once outside make from
copies of the scripts, and none of those copies is in the tree.

=============================  ==============  =================  ===============
Estimate                       WNS apart (ns)  Old (stage delay)  New (net delay)
=============================  ==============  =================  ===============
as fitted                      -0.108          94.4%              22.7%
every RC value times 2         -2.206          0.7%               0.1%
long nets' wire C times 1.4    -0.182          49.7%              39.4%
long nets' wire C times 1.5    -0.202          35.2%              33.8%
every net's wire C times 1.5   -1.108          23.1%              33.7%
long nets' R times 1.5         -0.105          95.8%              23.4%
=============================  ==============  =================  ===============

The WNS judgement is the same code in both, and the limits are 0.26 ns and
90%. The resistance row scales every resistor of the long nets in the
estimate's SPEF by 1.5. Run with release 1.3's ``rc_agreement.py`` and the
same scaling, it read as below, and with the new judgement it misses.

::

  old  RC AGREEMENT PASS net delay: 910 of 950 nets longer than 200 um within 10% (95.8%), limit 90%
  old    stage delay error: median +0.2%, 5th to 95th percentile -8.6% to +7.6%
  old    wire delay alone (not judged): median error +21.0%, 23.6% within 10%
  new  RC AGREEMENT FAIL net delay: 239 of 1022 nets longer than 200 um within 10% (23.4%), limit 90%
  new    net delay, driver output to latest load: median +20.7%, 5th to 95th percentile -16.3% to +61.5%, 705 estimated high and 78 low

The capacitance rows show why the make target scales resistance.

The wire capacitance fault was meant to be one that the stage judgement
passes. It is not. Scaling the long nets' capacitance alone, so that their
drivers' input slews stay as they are, moves the stage delay of a
``sg13g2_buf_4`` by more than the 0.16 of doc/techsetup.rst, section 3.7,
and the lane's stage errors already spread from -9.7% to +6.4%. With the
long nets' capacitance 50% high the shifts were:

==================  =====  ====================  ====================
``sg13g2_buf_4``    Nets   Stage delay, median   Net delay, median
==================  =====  ====================  ====================
200 to 220 um       103    +9.9%                 +31.3%
200 to 250 um       208    +10.7%                +31.7%
250 to 350 um       222    +13.4%                +37.1%
350 to 500 um       118    +15.8%                +38.3%
500 um and over     54     +22.0%                +46.2%
==================  =====  ====================  ====================

A 200 to 220 um net thus moves by 0.20 of its capacitance change in stage
delay and 0.63 in net delay. The fault uses 1.4, at which that stage moves
by about 8% and its net delay by about 25%. The old judgement stays above
90% only up to about 1.1 (94.1%, from these shifts scaled linearly), where
the net delay moves by 6%. What the stage judgement passed is a resistance
error: with the estimate's wire and via resistance 50% high it passed at
95.8% (stage median +0.2%), while the net delays moved from a median of
-18.6% to +20.7%.

Note that the fault target passes today on the lane whatever the fault
does, because the estimate as fitted already misses. It shows a working
fault only once the agreement is met.

5 Which nets miss
=================

``make long-nets``' probe (``long_net_probe.py``) and the two SPEF files
give the tables below. The wire delay of the delay calculator is the
Elmore delay of each SPEF: recomputed from the RC network, with the load
pins' capacitance from the slow Liberty, it follows the tool's net delay
with a correlation of 0.995 (median error -18.5% against -18.6%). This
allows the error to be split into the resistance from the driver to the
latest load (path R) and the rest. Each figure is the median of estimated
over extracted, less one.

By the coupling share of the extracted capacitance, the best separator of
the misses (area under the ROC curve 0.787):

==========  =====  ======  ==========  ========  ========  =======
Coupling    Nets   Within  Net delay   Wire C    Path R    Total R
==========  =====  ======  ==========  ========  ========  =======
under 30%   442    41.6%   -9.8%       +6.1%     -11.5%    +1.1%
30 to 40%   283    12.7%   -20.6%      -4.3%     -15.2%    -1.1%
40 to 50%   176    4.5%    -27.0%      -10.7%    -12.2%    -0.1%
50 to 60%   84     3.6%    -28.5%      -15.1%    -8.6%     +1.5%
60% and up  37     2.7%    -30.6%      -21.1%    -5.3%     +2.5%
==========  =====  ======  ==========  ========  ========  =======

By the number of loads:

==========  =====  ======  ==========  ========  ========
Loads       Nets   Within  Net delay   Wire C    Path R
==========  =====  ======  ==========  ========  ========
1           148    32.4%   -13.5%      +1.3%     -6.2%
2           181    30.9%   -15.0%      -2.1%     -8.2%
3 and 4     243    25.5%   -17.6%      -0.6%     -12.7%
5 to 8      449    14.5%   -21.8%      -3.7%     -19.1%
==========  =====  ======  ==========  ========  ========

Length, layers and driver separate the misses little. Every length bin lies
between 18.3% and 28.8% within (ROC area 0.449). Nets with 75% or more of
their length on Metal4 and Metal5 reach 28.6% (path R -8.2%), those under
25% reach 18.2% (path R -15.7%). The x4, x8 and x16 buffers give 22.4%,
19.3% and 24.4%, and the 6 input-port nets 4 within (median +8.5%).

Over all long nets, the path R of the estimate is 12.1% low (5th to 95th
percentile -38.4% to -0.6%), while each net's total R agrees (+0.5%, -12.0%
to +10.3%), which is what ``make rc-fit`` fits. The totals are made up
differently. A routed long net has a median of 17.5 vias, about 350 of its
504 ohm at the technology LEF's 20 ohm a cut, and about 130 ohm of wire
(289 um). The estimate has 243 ohm in its vias, with Via1 to Via3 fitted at
15.2, 15.0 and 15.4 ohm, the lower bound of 0.75 times the LEF's value, and
239 ohm in its pin stubs and wire. With 20 ohm a cut the path R agrees
(median -1.3%) and the total comes out 14.5% high. A fit to the total
cannot see where the resistance sits, and the estimate's tree holds more
of it off the path to the latest load than the routed net.

The two causes, then, are the path resistance on every kind of net, and
the capacitance of the strongly coupled nets, which the coupling term
underestimates.

6 A fix the data supports
=========================

The extraction takes 20 ohm a cut, and the path to the latest load, not
the net's total, sets the net delay. Setting Via1 to Via3 to the technology
LEF's value, or fitting them to the path resistance instead of the total,
is therefore justified from the data. The RC networks above, with the
estimate's via resistors at 20 ohm, give 39.2% within 10% (median -9.2%).
One scratch run of the check with those three values in a copy of
``rc_layers.tcl`` gave:

::

  RC AGREEMENT PASS setup WNS: estimated +0.856 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.967 ns (TNS 0.000) on 6_final.odb, difference -0.111 ns, limit 0.26 ns
  RC AGREEMENT FAIL net delay: 432 of 1022 nets longer than 200 um within 10% (42.3%), limit 90%
    net delay, driver output to latest load: median -6.6%, 5th to 95th percentile -34.9% to +22.0%, 167 estimated high and 423 low

It does not reach 90%. The same RC networks give the bounds below, in
which each net's estimate is scaled to the extracted figure.

=====================================  ======
Estimate of each net                   Within
=====================================  ======
as fitted                              23.3%
Via1 to Via3 at 20 ohm                 39.2%
total C exact                          25.0%
Via1 to Via3 at 20 ohm, total C exact  56.8%
path R exact                           52.5%
path R and total C exact               73.1%
=====================================  ======

Even with path R and total C exact per net, 27% of the nets miss, because
the estimate places R and C differently along the path: it joins gcell
centres with a Steiner tree, while the routed net has its own tree. No
table value changes that. The via values were not changed here.

7 What was not checked
======================

* The top and ECO 1 were not judged on net delay, for lack of their
  databases.
* The make targets ``rc-agreement-fault`` and
  ``rc-agreement-fault-capacitance`` were run on the lane databases of
  section 2, with ``LANE_RESULTS`` set on the command line. Both passed.
* The shifts of section 4 at other factors than 1.4 and 1.5 are linear
  interpolations, not runs.
