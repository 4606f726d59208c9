.. ==================================================================
.. T3.rst
.. Top run T3: chain 16 pins on the west edge
.. ==================================================================

=========================================
T3: chain 16 pins on the west edge
=========================================

1 Observation
=============

The floorplan check found two top ports off their edge on T2:

.. code-block:: text

   FLOORPLAN FAIL pins on the wrong edge: ['scan_in[16] north', 'scan_out[16] south']

2 Diagnosis
===========

The pin script selected chain 16's ports with ``string match``, where
``[16]`` is a character class, so no port matched and the pin placer put
both ports wherever their nets pulled them. The completeness test in the
same script counted them as grouped because it used the literal names.

3 Fix
=====

``flow/top/pins.tcl`` names chain 16's ports literally in the west region
beside the APB pins.

4 Result
========

T3 meets every floorplan target of the check. The table compares T2 and
T3, both on the L2 lane views for T3 and L1 views for T2.

===========================  ==========  ==========
Figure                       T2          T3
===========================  ==========  ==========
Setup WNS, slow (ns)         +0.889      +0.884
Setup TNS, slow (ns)         0.000       0.000
Setup WNS, fast (ns)         +3.150      +3.136
Hold WNS, fast (ns)          -2.262      -2.197
Standard cells               18,751      18,720
Floorplan check misses       2           0
===========================  ==========  ==========

The worst setup path of T3 starts at the input ``m_axi_awready`` (3.9 ns
input delay) and ends at ``u_write.pick_start[2]`` with +0.884 ns. The
prefetch SRAM read data reaches its capture flop
``g_prefetch[1].u_prefetch.data_word[30]`` with +0.885 ns.
