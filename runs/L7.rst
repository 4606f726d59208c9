.. ==================================================================
.. L7.rst
.. Lane run L7: repairs aimed at the stage margins
.. ==================================================================

=========================================
L7: repairs aimed at the stage margins
=========================================

1 Change
========

L7 (flow variant ``v2``) took L6's global placement and added a setup
repair at the end of placement against the placement margin of 0.86 ns
(``flow/common/post_place.tcl``), and set the repair after global routing
to the global-route margin of 0.17 ns. The ORFS placement repairs slew,
capacitance and fanout only, so L6's placement slack (+0.775 ns) was what
synthesis and the placer left.

2 Figures
=========

The figures by stage are given below (slow corner, ORFS estimates).

==============  ===========  ===========  ===========
Stage           L6           L7           Margin
==============  ===========  ===========  ===========
Placement       +0.775 ns    +0.927 ns    0.86 ns
Clock tree      +0.517 ns    +0.473 ns    0.43 ns
Global route    +0.046 ns    +0.159 ns    0.17 ns
==============  ===========  ===========  ===========

The placement and clock-tree margins were met. At global route the repair
reached +0.171 ns, and the antenna diodes and the legalization after it
took the slack to +0.159 ns:

.. code-block:: text

   repair_timing -setup_margin 0.17 -hold_margin 0.03 -repair_tns 100 -verbose
       final |  0 |  46 |  3 |  0 |  2 | +0.0% |  0.171 | -5.5 | 0.0 | 0 | ...window_word[14]$_DFF_P_/D
   MARGIN FAIL grt,slow,0.159,0.000,0.174,0.17,0.00,fail

3 Fix
=====

Every stage repair now aims 0.05 ns above its margin
(``flow/techsetup/margins.tcl``, ``stage_repair_allowance``). L7 was not
routed further.
