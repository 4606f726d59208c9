.. ==================================================================
.. L9.rst
.. Lane run L9: registers kept through synthesis
.. ==================================================================

=========================================
L9: final lane with its registers kept
=========================================

1 Run
=====

L9 is flow variant ``main``, built from synthesis with the committed
scripts by ``make lane-final LANE_RUN=main FLOW_THREADS=6``. Its routed
database went through the ECO of ``flow/eco/routed_eco.tcl`` into variant
``main-eco``, the lane's final database and the source of its views.

L8 failed sign-off's ``rtl`` check on 150 of 3,784 registers. Synthesis had
merged registers whose next states are always equal (five bits of
``u_decoder.stage2_next_zero`` into ``stage2_next_one``, and the upper
``candidate_k`` bits of each debinarizer), and had moved the dequantizer's
``input_band`` register behind its band table. The check could not pair the
decoder loop across these. L9 keeps every flip-flop
(``flow/common/synth_keep.tcl``) and synthesizes with ``-nordff``, for 17
more registers (3,842) and 20,185 logic cells.

2 Figures
=========

The figures by stage are given below (slow corner; ORFS estimates up to
global route, sign-off's extraction after routing).

==============  ===========  ===========  ===========  ===========
Stage           Setup WNS    Hold WNS     Cells        Utilization
==============  ===========  ===========  ===========  ===========
Placement       +0.986 ns                 26,272       48.0%
Clock tree      +0.634 ns    +0.219 ns    27,793       52.0%
Global route    +0.132 ns    +0.254 ns    28,460       52.7%
Routed          -0.064 ns    +0.279 ns    28,460       52.7%
ECO             +0.057 ns    +0.056 ns    28,515       52.8%
==============  ===========  ===========  ===========  ===========

Global routing had no overflow, and the global-route margin was missed by
0.038 ns (+0.132 against 0.17 ns). The extracted slack before the ECO was
0.196 ns below the estimate, against 0.871 ns on L8. The ECO rerouted 80
nets. The ECO row is sign-off's figure (setup at the slow corner, hold at
the fast corner).

3 Sign-off
==========

``signoff run signoff/fulnek_lane.toml -D run=main-eco --record`` passed 27
checks, ``rtl`` included, with every register proved. It failed only
because the pending row ``fulnek_lane:rtl`` still stood, which was then
removed. The figures of that run are listed below.

=========================  ============
Figure                     L9 ECO
=========================  ============
Setup slack (slow)         +0.057 ns
Hold slack (fast)          +0.056 ns
Utilization                52.83%
Clock latency (slow)       1.787 ns
Clock skew                 0.382 ns
Static IR drop             0.170%
DRC violations             0
Power (workload)           26.5 mW
=========================  ============

The whole run with the row removed is recorded in runs/signoff.rst.
