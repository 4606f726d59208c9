.. ==================================================================
.. L5.rst
.. Lane run L5: SRAM interface fences
.. ==================================================================

=========================================
L5: SRAM interface fences
=========================================

1 Cause
=======

L4 failed global routing with 2,025 overflowing edges, all over the parent
store, on 75 nets. Each net overflows on 27 gcells, which is the full
191 um height of the macro, so every one of them was routed straight
across it. The nets of the L4 placement show why:

.. code-block:: text

   NET net9056
      load  u_parent_store.u_parent_store.u_macro/A_DIN[0]       3.4  272.3
      drv   place9057/X (sg13g2_buf_2)                          154.6  485.4
   NET g_stream\[0\].u_neighbour.parent_capture\[10\]
      drv   u_parent_store.capture\[10\]$_DFF_P_/Q              140.2  248.0
      load  _22475_/A1 (sg13g2_a21oi_1)                         210.7  576.2

The parent store's write data, the row stores' addresses and enables and
the loads of the capture registers were placed directly north of the
parent store, while their other pins face the channel. Wire length as the
placer counts it does not see the macro, but the only way round it is its
east end, up to 1.6 mm for a net at the west edge, and the router does not
search that far. Three of the 75 are clock nets whose branch buffer stands
north of the parent store and drives leaf buffers in the channel.

2 Fix
=====

``flow/lane/macros.tcl`` now fences the SRAM interface after placing the
macros. The cells on the SRAMs' signal pins, and the logic that serves
nothing but those pins, go into an exclusive region over the channel. The
drivers of their inputs and the loads of their outputs go into a second
one in the east gap, beside the parent store. Nets through the clock,
the resets, the scan enable and the ports are not followed. The fences
are taken out in ``flow/common/post_global_place.tcl`` after the chains are
stitched, so that the resizer's and the tree's buffers are legalized where
they are put.

.. code-block:: text

   Fence sram_channel 0.0 201.3 794.5 262.2: 1134 cells, 19225 um2 of 48320
   Fence east_gap 794.5 201.3 963.8 473.5: 413 cells, 9869 um2 of 46093

3 Figures
=========

The figures of L4 and L5 are given below (slow corner). The overflow is
the router's count of overflowing edges after its fifth extra iteration.

=================  ===========  ===========
Figure             L4           L5
=================  ===========  ===========
Placed WNS         +0.505 ns    -0.338 ns
Placed cells       24,987       26,134
CTS WNS            +0.19 ns     +0.01 ns
CTS cells          27,052       28,348
CTS utilization    56.0%        57.3%
Overflow edges     1,917        2,783
Overflow nets      75           582
=================  ===========  ===========

The placed setup now fails. The worst paths run from the debinarizer's
value register to the window registers of the neighbour unit
(``g_stream[0].u_debinarizer.value[0]`` to ``window_word[1]``, -0.338 ns),
through weak gates that drive the long wires between the east gap and the
logic (``sg13g2_nand4_1`` 1.5 ns). The tree's repair recovers them to
+0.01 ns, still short of the 0.43 ns margin.

4 Global route
==============

The fences did not cure the overflow. The router was stopped in its second
round of 30 extra iterations, after it had taken the tree's non-default
rules off clock nets (GRT-0273), so L5 has no final congestion report.
After five iterations 2,783 edges overflowed on 582 nets, against 1,917
for L4, and again with no capacity over the macros:

.. code-block:: text

   1026    comment: capacity:0 usage:1 overflow:1
    975    comment: capacity:0 usage:2 overflow:2
     67    srcs: net:g_stream\[0\].u_neighbour.parent_capture\[15\]
     51    srcs: net:g_stream\[0\].u_neighbour.row_write_address\[4\]

Most of these nets now lie between the channel and the east gap. The
channel offers about 145 Metal3 and 145 Metal5 tracks, about 200 after
the layer adjustment of 0.3, and the parent store's write data and
capture registers, the row stores' ports and their selects need more than
that to run east. The router then leaves the channel over the SRAMs.

5 Next
======

The links cannot all run along the channel to the east gap. The fence
of link cells should take only the cells near the east end, and the
channel's own logic for the west half must reach the logic north of it
in some other way, which means the floorplan itself: a wider channel, a
parent store not flush with the west edge, so that a west gap opens, or
a parent store split in two halves. The placed setup loss of 0.84 ns is
also due to the long links. Neither the CI check nor the floorplan check
was run on these scripts.


6 Decision
==========

The two fences made placed timing worse and did not remove the overflow,
so they were taken out of ``flow/lane/macros.tcl`` and
``flow/common/post_global_place.tcl`` again. The flow stands as in L4. The
floorplan change that the record points to alters section 7 of the plan and
needs the same review as the plan before it is built.
