.. ==================================================================
.. L2.rst
.. Lane run L2: scan chains and supply connections
.. ==================================================================

=========================================
L2: scan chains and supply connections
=========================================

1 Observation
=============

The check after global placement (``flow/checks/check_gpl.tcl``) failed on
the L1 database:

.. code-block:: text

   Warning: There are 7678 unconstrained endpoints.
     command_bytes[0]$_DFF_PN0_/SCD
     command_bytes[0]$_DFF_PN0_/SCE
   CHECK FAIL supply pin place8804/VSS is not on a GROUND net
   [ERROR FLW-0950] 4148 checks failed after global placement

2 Diagnosis
===========

``scan_replace`` leaves the scan data and scan enable pins of its 3,839
flops unconnected, which gives two unconstrained endpoints a flop. The
timing-driven placer's buffers (``place*``) and 214 input and 46 output
port buffers had no supply connection, because nothing runs
``global_connect`` between the grid and the final report.

3 Fix
=====

``flow/common/scan_stitch.tcl`` (POST_GLOBAL_PLACE_SKIP_IO_TCL) stitches
the chains on the rough placement: the flops of each clock are ordered in
20 um column bands, up and down in turn, and cut into equal chains, four
in the lane. Every SCE pin joins ``scan_en``. The RTL's tie cell on each
``scan_out`` is replaced by a buffer from the last flop.
``flow/common/supply_connect.tcl`` runs ``global_connect`` after global and
detailed placement.

4 Result
========

The check passes on L2, and the floorplan check traces four chains of 960,
960, 960 and 959 flops through the placement buffers. The table compares
the placed lane.

===========================  ==========  ==========
Figure                       L1          L2
===========================  ==========  ==========
Setup WNS, slow (ns)         +0.575      +0.589
Setup TNS, slow (ns)         0.000       0.000
Setup WNS, fast (ns)         +3.883      +3.812
Hold WNS, slow (ns)          -0.536      -0.477
Standard cells               24,852      25,030
Utilization                  51.2%       51.3%
Unconstrained endpoints      7,678       0
Supply pins off the grid     4,148       0
===========================  ==========  ==========

The chain order is by location only. Chain heads and tails are not yet
matched to the port positions on the north edge, and no lockup latch is
needed since the lane has one clock.
