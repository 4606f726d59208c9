.. ==================================================================
.. RC2.rst
.. Coupling-aware global-route estimate
.. ==================================================================

=========================================
RC2: a coupling term in the estimate
=========================================

1 Cause
=======

runs/RC1.rst left the long-net agreement at 68 to 72% after three per-layer
tables. Extracted capacitance per routed micron spreads from 0.106 to
0.190 fF/um on the long nets, and even a table fitted on the routed geometry
puts only 73.5% of them within 10% in stage delay. This attempt models the
spread itself: each net's coupling to its neighbours, taken from the global
route's own crowding.

2 Probe
=======

A probe read lane run L15's databases (the closing run T16's lane) before
any flow change. For each of the 1,118 nets whose global route is longer
than 200 um, it took the ratio of the extracted capacitance to the per-layer
table's estimate, and the occupancy of the gcells along the net's route
guides, per layer. Two occupancy figures were tried: the global router's own
usage over capacity, and the number of other nets' route segments that cross
at least three gcells along the layer, over capacity ("through" occupancy).
The ratio has a median of 0.929 and a 5th to 95th percentile of 0.700 to
1.238. Its correlation with the occupancy, on the nets that run mostly on one
layer, is given below.

==========  =====  ================  ================  ===========  ===========
Layer       Nets   Router usage      Through           Median       Median
                   correlation       correlation       usage        through
==========  =====  ================  ================  ===========  ===========
Metal2      95     0.02              0.44              0.92         0.13
Metal3      165    0.36              0.49              0.81         0.19
Metal4      465    0.65              0.66              0.57         0.29
Metal5      89     0.74              0.74              0.35         0.10
==========  =====  ================  ================  ===========  ===========

The occupancy explains a large part of the spread on Metal4 and Metal5. The
router's usage on Metal2 is near 0.92 everywhere, because pin access fills
it, and so tells nothing. Through occupancy, which counts only wires that
detailed routing will lay alongside, follows the ratio on every layer. The
estimate was therefore built on through occupancy.

3 Estimate and attempts
=======================

The estimate (doc/techsetup.rst, section 3.3) keeps the tool's per-layer
estimate, and replaces the capacitance of each global-route segment on
Metal2 to Metal5 with a ground value plus a coupling value times the
segment's occupancy. The values were fitted on lane run L9, an earlier
placement and route, and judged on L15 and the top T16, which the fit never
saw. The steps that led to the committed form are given below, all judged on
L15.

====  ===============================================  ==============  ==========
No.   Estimate                                         WNS apart (ns)  Long nets
                                                                       within 10%
====  ===============================================  ==============  ==========
0     per-layer table (release 1.0)                    -0.021          68.0%
1     router usage, every net, SPEF read back as       +0.603          78.3%
      written
2     as 1, with the pin-node capacitance restored     +0.295          80.4%
3     as 2, fitted on nets over 100 um                 +0.405          77.8%
4     through occupancy, every net                     +0.315          84.6%
5     through occupancy, nets with 200 um of           +0.050          84.8%
      segments or more (committed)
====  ===============================================  ==============  ==========

Attempt 1 found a fault of the method, not of the model. The tool's SPEF
holds each net's total capacitance, but leaves the capacitance at pin nodes
out of the node list. Read back, every stage came out 2 to 5% fast
(``_15965_``: 96.0 fF of wire against 97.1 fF in the session), 0.24 ns over
the worst path. The scale step now puts the missing amount back at the pins,
after which the table's SPEF gives the in-session WNS within 0.1 ps (+0.23805
against +0.23815 ns).

Attempts 2 to 4 applied the fitted values to every net, although the fit
covers only nets over 200 um. Shorter nets then lost 5 to 15% of their
capacitance, and the WNS came out 0.3 to 0.4 ns optimistic. The committed
form leaves them on the table.

The fit on L9 (``make rc-fit``, 1,119 nets) put the wire capacitance of 59.2%
of the long nets within 10% of extraction, against 40.5% for the table. Two
coupling values sit at their upper bound (Metal2 and Metal5), and the Metal2
and Metal4 ground values at their lower bound.

4 Result and what limits it
===========================

On databases that the fit never saw, the committed estimate gave the figures
below (``make rc-agreement`` with the coupling-aware estimate on the T16
build, lines from its log).

::

  RC AGREEMENT lane PASS setup WNS: estimated +0.309 ns, extracted +0.259 ns, difference +0.050 ns, limit 0.26 ns
  RC AGREEMENT lane FAIL net delay: 737 of 869 nets longer than 200 um within 10% (84.8%), limit 90%
  RC AGREEMENT top PASS setup WNS: estimated +0.586 ns, extracted +0.603 ns, difference -0.017 ns, limit 0.26 ns
  RC AGREEMENT top FAIL net delay: 2819 of 3431 nets longer than 200 um within 10% (82.2%), limit 90%

With the table alone the top had put 53.8% of its long nets within 10% (WNS
0.035 ns apart). The closing run T17 (``make signoff`` of ``8dc0acf``, lane
L16 and top T17, whose final DEFs equal L15's and T16's) gave the same four
lines, and so did the closing run T18 of ``18ff32a``. The specification's 90% is still missed at both levels.

The nets that miss by most are long nets that detailed routing laid side by
side. On L15, ``_03324_`` (985 um, mostly Metal4 and Metal5) extracts
211 fF, of which 134 fF is coupling: 52 fF to ``_03322_``, which follows the
same route, and 44 and 33 fF to two other long nets. The estimate gives it
161 fF. Its driver is a ``sg13g2_nand2_1``, so its stage delay is 1.78 ns
extracted against 1.35 ns estimated, and it lies on the lane's extracted
worst path. Global routing does not assign tracks, and a count of other nets
that share the same gcells over a long run (tried as a third feature) did
not separate these pairs from neighbours that end up tracks apart. Closing
the remaining gap needs either track assignment before the estimate or a
routing rule that spaces long nets apart, which would change the routed
design.

5 Not checked
=============

The fault run (every RC value doubled) was caught on the lane. The estimate
was judged only at the slow corner, as the check specifies.
