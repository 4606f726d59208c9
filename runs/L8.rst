.. ==================================================================
.. L8.rst
.. Lane run L8: final lane, routed ECO and sign-off
.. ==================================================================

=========================================
L8: final lane through the routed ECO
=========================================

1 Run
=====

L8 is flow variant ``v4``, built from synthesis with the scripts of
runs/L6.rst and runs/L7.rst: the flow SDC with scan shift free, the port
keep-out beside the straps, the split of clock buffers over the fanout
limit, repairs 0.05 ns above each stage margin, and the layer RC fitted to
L6's extraction. Its routed database went through the ECO of
``flow/eco/routed_eco.tcl`` into variant ``v4-eco``, which is the lane's
final database and the source of its views.

2 Figures
=========

The figures by stage are given below (slow corner; ORFS estimates up to
global route, sign-off's extraction after routing).

==============  ===========  ===========  ===========  ===========
Stage           Setup WNS    Hold WNS     Cells        Utilization
==============  ===========  ===========  ===========  ===========
Placement       +1.041 ns                 26,224       47.8%
Clock tree      +0.649 ns    +0.259 ns    27,707       51.7%
Global route    +0.201 ns    +0.269 ns    28,379       52.4%
Routed          -0.670 ns    +0.039 ns    28,382       52.4%
==============  ===========  ===========  ===========  ===========

All three stage margins were met. Global routing had no overflow
(``Total 893673 179159 20.05% 0 / 0 / 0``) and detailed routing ended with
no violation. The extracted slack of the routed database was 0.87 ns worse
than the global-route estimate, on 41 endpoints from ``u_dequant`` to
``u_output``, through weak gates that drive Metal2 wires of about 300 um
with 0.07 pF (``sg13g2_a221oi_1``, 1.46 ns of slew). The fitted Metal2
capacitance, 0.099 fF/um, is far below the 0.23 fF/um that extraction
gives these nets in the dense logic:

.. code-block:: text

   RC AGREEMENT FAIL setup WNS: estimated +0.201 ns (TNS 0.000) on 5_1_grt.odb,
     extracted -0.670 ns (TNS -12.742) on 6_final.odb, difference +0.871 ns, limit 0.26 ns
   RC AGREEMENT FAIL net delay: 692 of 966 nets longer than 200 um within 10% (71.6%), limit 90%

3 ECO
=====

The first ECO round repaired setup on sign-off's extraction to an estimated
+0.076 ns, and sign-off then read -0.137 ns on 11 endpoints, with one SRAM
address pin at 0.631 ns of slew (limit 0.595), one flop output at 312 fF
(limit 300) and six register clock pins at 185 ps at the typical corner
(limit 150). The clock pins hang on a branch buffer north of the parent
store that drives leaf buffers in the channel. The second round, which
stands in ``flow/eco/routed_eco.tcl``, puts a copy of such a branch buffer
beside its loads, repairs slew and capacitance with a 10% margin and setup
to +0.3 ns.
