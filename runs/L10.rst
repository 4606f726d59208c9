.. ==================================================================
.. L10.rst
.. Lane runs L10 to L13: setup lost at global routing
.. ==================================================================

=========================================
L10 to L13: the channel below the parent store
=========================================

1 Cause
=======

Lane run L9 met its placement and clock tree margins (+0.986 and
+0.634 ns) but read +0.132 ns after global routing, against 0.17 ns, and
-0.064 ns once routed and extracted, so its ECO closed the lane. The
global router's own repair had started from -1.822 ns. To find the loss,
L9's tree database (4_cts.odb) was routed globally again in a session of
its own, without repair, and every endpoint's slack was compared with the
placement estimate of the same netlist. The worst endpoints are listed
below.

============================================  ===========  ==========  ===========
Endpoint                                      Tree (ns)    GRT (ns)    Change (ns)
============================================  ===========  ==========  ===========
g_stream[0].u_neighbour.window_word[56]       +1.073       -2.140      -3.213
u_decoder.stage2_next_one[3]                  +1.086       -2.071      -3.157
u_decoder.stage2_next_zero[3]                 +1.092       -2.049      -3.141
g_stream[0].u_neighbour.window_word[59]       +1.120       -2.002      -3.122
g_stream[0].u_input.g_entry[6] clock gate     +0.634       -1.551      -2.185
============================================  ===========  ==========  ===========

All of them start at ``g_stream[0].u_debinarizer.inflight_step`` or
``inflight_go``, north of the parent store, and each path holds one net that
the router takes round an end of the parent store. The estimate's lines on
the two nets were these.

::

  3  0.258  2.385  1.883  4.489 v _18267_/Y (sg13g2_nand2_1)
  2  0.258  3.257  2.583  5.364 ^ _27048_/Y (sg13g2_nor2_1)

Net ``_15319_`` (driver ``_18267_``) joins a cell at y 810 um with two
cells at y 229 um in the channel between the row stores and the parent
store. Its pins span 615 um, but its route guides run 756 um on Metal5 and
648 um on Metal4 out to x 86 um, the west end of the parent store. The
parent store blocks Metal1 to Metal4 and carries only east-west Metal5, so
no track crosses it north to south. Of the paths that lose more than 1 ns,
every one has a net of this kind. Logic cells had been drawn into the channel
by their loads on the row stores' interface cells: L9's placement had 752
cells there besides the 448 interface cells, most of them from
``u_neighbour`` and unnamed decoder logic.

The class is long nets across the parent store. The SRAM read and write
paths themselves, the decoder recurrence and the ports were not among the
losers.

2 Fix
=====

``flow/lane/sram_interface.tcl`` puts soft placement blockages over the
channel above the interface rows (the width of the parent store) and over
the gap between the two row stores, so that global placement leaves them to
the interface cells. ``flow/common/post_global_place.tcl`` removes them
again, so that legalization and repair buffers can still use the rows.
The placement repair in ``flow/common/post_place.tcl`` now runs twice, each
round followed by legalization, since legalization alone had cost
0.038 ns after the first round in L11.

The RC table was refitted within physical bounds at the same time (bounded
fit, one capacitance scale of 0.881 on the kit's values for Metal2 to
Metal5), and L11 and later runs use it.

3 Runs
======

Every run starts from L9's synthesis and floorplan. The figures are the
flow's own, at the slow corner.

=====  ================================================  =========  =========  =========
Run    Change                                            Placement  Tree       Global
                                                                               route
=====  ================================================  =========  =========  =========
L9     none                                              +0.986     +0.634     +0.132
L10    channel blockages                                 +1.035     +0.499     +0.206
L11    L10 and the bounded RC fit                        +0.815     +0.529     +0.254
L12    L11 and ``-balance_levels`` for the tree builder  +0.815     +0.529     +0.254
L13    L11 and two placement repair rounds               +0.948     +0.529     +0.238
=====  ================================================  =========  =========  =========

The global router's repair started from -0.422 ns in L10, against
-1.822 ns in L9. L11 missed the placement margin (0.86 ns) on a
30-stage path inside ``g_stream[1].u_neighbour`` (``row[1]`` to ``row[4]``),
where the first repair round stopped at +0.853 ns and legalization lost the
rest. L12 wrote a database identical to L11's, so ``-balance_levels``
changes nothing on this tree and was not kept.

L13 meets all three margins. Its routed and extracted figures are given in
section 4.

4 Routed
========

L13 was routed and taken through the ECO (``make lane-final LANE_RUN=E4``,
six threads). Extracted by the sign-off command before the ECO, its setup
slack was +0.207 ns at the slow corner and its hold slack +0.074 ns at the
fast corner, so the routed lane met setup without the ECO (L9: -0.064 ns).
The global-route estimate had read +0.238 ns, 0.031 ns from the extracted
figure. The ECO then added 6 hold buffers and resized for setup, and read
+0.336 ns and +0.082 ns on its own parasitics.

The flow variants were E1 (L10), E2 (L11), E3 (L12) and E4 (L13). L13's
tree went through a trial of delay cells ahead of early clock leaves, which
inserted two cells and took them out again, so its database is not a
repeat of a clean build.
