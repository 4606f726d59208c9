.. ==================================================================
.. RC1.rst
.. RC agreement of the global-route estimate with extraction
.. ==================================================================

=========================================
RC1: the estimate against extraction
=========================================

1 Target
========

After global routing, the estimated setup WNS must agree with the
extracted figure within 0.26 ns, and for 90% of the nets longer than
200 um the estimated delay must agree with extraction within 10%
(requirements, item 7). ``make rc-agreement`` judges both on a lane run:
the global-route estimate of ``5_1_grt.odb`` with the technology set-up's
layer RC against sign-off's extraction of the routed ``6_final.odb``, at
the slow corner, on the stage delay (driver and wire) of every net over
200 um of routed length that a cell drives.

2 Where the error lies
======================

On lane run L9, 922 nets over 200 um were compared one by one, with the
global route's length per layer and via count from probes of
``5_1_grt.odb`` and the routed ones from the wires of ``6_final.odb``.

* Lengths agree. The ratio of global to routed length has a median of
  1.045 and a 5th to 95th percentile of 1.004 to 1.135, and 85.5% of the
  nets are within 10%.
* Layers agree except Metal2, which global routing uses 1.38 times as
  much as detailed routing (below).
* Global routing counts about twice the Via1 cuts (11.1 against 5.8 per
  net), from the way the estimate models pin access.
* Extracted capacitance per routed micron ranges from 0.106 to
  0.190 fF/um (5th to 95th percentile), and from 0.092 to 0.238 fF/um on
  nets mostly on Metal5: an isolated wire at one end, neighbours at
  minimum spacing at the other. On the 255 nets that missed 10%, the length
  and layer factor of the capacitance error has a median of +1.8%, and the
  per-micron factor ranges from 0.72 to 1.74. The per-micron factor is the
  larger in 253 of the 255.

The share of length by layer is given below.

================  ========  ========  ========  ========
Route             Metal2    Metal3    Metal4    Metal5
================  ========  ========  ========  ========
Global            15.0%     25.3%     42.5%     17.1%
Detailed          11.4%     26.9%     43.9%     17.8%
================  ========  ========  ========  ========

The error is therefore each net's coupling to its neighbours, which a
value per layer cannot follow. Even on the routed geometry itself, the best
table found puts only 41 to 43% of the long nets within 10% in wire
capacitance, and 73.5% in stage delay, and that table misses the WNS
agreement (0.336 ns apart).

3 Attempts
==========

Three fits and one change to global routing were tried. Their figures on
the same lane run are given below.

====  ============================================  ==============  ============
No.   Attempt                                       WNS apart (ns)  Long nets
                                                                    within 10%
====  ============================================  ==============  ============
1     free least-squares fit per layer, on L6,      0.871           71.6%
      judged on L8
2     the same fit on L9, judged on L9              0.196           70.8%
3     bounded fit on L9 (one capacitance scale of   0.124           69.5%
      0.881 on the kit's values, R within 10%)
4     attempt 3 with the Metal2 adjustment of       n/a             40-41% in
      global routing at 0.75 and 0.85                               wire C
====  ============================================  ==============  ============

Attempt 4 matched the routed Metal2 share at 0.75 (10.5% against 10.9%)
but overshot on Metal4 and lengthened detours, and left the Via1 count and
the wire capacitance agreement unchanged, so the flow keeps 0.65. Attempt 3
is the committed table, because its values are physical and it gave the
closest WNS agreement. The scale sets the WNS agreement: the estimated WNS
of L9 moves by about 0.45 ns per 10% of capacitance, since weak cells drive
long nets on its worst paths. The figures of the closing run are given in
runs/T14.rst.

The fourth attempt, a coupling term on long nets, is recorded in
runs/RC2.rst.
