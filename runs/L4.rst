.. ==================================================================
.. L4.rst
.. Lane run L4: clock tree and first global route
.. ==================================================================

=========================================
L4: clock tree and first global route
=========================================

1 Run
=====

L4 is the lane's ``main`` variant after the row-store fix for odd-width
bands and with the scan chains stitched on the final global placement by
``flow/dft/scan_stitch.tcl`` (four chains of 956 or 957 flops). It was taken
on with the stock ORFS clock tree and global route settings of
``flow/common.mk``. The top's run T5 reads its placed views.

2 Figures
=========

The figures by stage are given below (slow corner unless noted).

=============  ==========  ==========  ==========  ===========
Stage          WNS         TNS         Cells       Utilization
=============  ==========  ==========  ==========  ===========
Placement      +0.505 ns   0           24,987      51.0%
Clock tree     +0.19 ns    0           27,052      56.0%
Global route   failed                  27,052      56.0%
=============  ==========  ==========  ==========  ===========

The clock tree step reports a setup skew of 1.19 ns, and its repair adds
2,065 cells (68,000 um2), which takes utilization past the 53% target.
Both margins are missed: 0.505 ns against 0.86 ns after placement and
0.19 ns against 0.43 ns after the tree.

3 Global route failure
======================

The router stopped after its 30 extra iterations:

.. code-block:: text

   Metal2          202596         73928           36.49%             0 /  1 / 675
   Metal4          203848         17248            8.46%             0 /  1 / 1350
   Total           878551        171027           19.47%             0 /  2 / 2025
   [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 2,025 overflowing gcell edges lies over the parent store
(x 80 to 800 um, y 300 to 410 um), with a vertical capacity of 0, on 75
nets. They are the parent store's read data and capture registers
(``u_parent_store.read_data[6]``, ``g_stream[0].u_neighbour.parent_capture[10]``),
a leaf clock net and repair buffers. The placer put flops that connect the
memory channel to the logic north of the parent store on both sides of it,
and above an SRAM only Metal5, which runs horizontally, is free, so those
nets have no vertical track across it.

4 Next
======

The memory channel's registers must be held in the channel, and the links
to the logic north of the parent store kept to the east gap: a region for
the SRAM interface registers and a placement blockage over the parent store,
then global routing again. The clock tree's skew and repair also need the
plan's clock structure. Neither was run in this session.
