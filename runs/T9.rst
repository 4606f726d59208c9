.. ==================================================================
.. T9.rst
.. Top run T9 on lane run L9
.. ==================================================================

=========================================
T9: top on the final lane L9
=========================================

1 Run
=====

T9 is the top (ORFS variant ``main``) built with the committed top scripts
on the views of lane run L9 (variant ``main-eco``, runs/L9.rst): synthesis
that keeps every register, the scan chains stitched through each lane
first, 0.5 ns outside on ``scan_en`` in the flow SDC, design repair 30%
below each slew and capacitance limit and repeaters every 500 um at
placement. It was started with ``make top-final LANE_RUN=main`` at commit
``dcaf619``; the commits after it up to ``5bec231`` change no input of the
top's flow.

==============  ===========  ===========
Stage           Setup WNS    Hold WNS
==============  ===========  ===========
Placement       +1.089 ns
Clock tree      +0.679 ns    +0.074 ns
Global route    +0.239 ns    +0.080 ns
Final (ORFS)    +0.717 ns    +0.064 ns
==============  ===========  ===========

Each stage margin is met. Global routing had no overflow, and detailed
routing ended with no violation.

2 Sign-off
==========

First run: build/signoff/top-T9
-------------------------------

``signoff run signoff/fulnek.toml -D top=main -D lane=...main-eco -j 4
--record`` ran at commit ``5bec231`` on T9. It took 61 minutes; the mutant
check, which ran beside the others, was the last to end. Every check passed on the design. The nine that failed did so only because the
pending list still held rows from run T8:

.. code-block:: text

   PASS  lock design size structure grid antenna crossings placement parasitics
   PASS  slack corners routing power coverage constrained macros bench sdc ir
   PASS  gatesim mutants goals
   FAIL  equiv electrical lvs exceptions clocks drc rtl levels record
         fail pending/*: nothing fails under the pending row fulnek:...: remove the row
   SIGNOFF FAIL fulnek (not signed off): 22 passed; failed: equiv, rtl, drc, lvs,
         clocks, electrical, exceptions, levels, record

The rows were removed at commit ``615434e``, and runs/signoff.csv took the
top's recorded figures from this run.

=========================================  =====================================
Figure (report.json of top-T9)             Value
=========================================  =====================================
Setup slack, functional, slow              +0.374 ns
Hold slack, worst corner and mode          +0.067 ns (fast)
Setup slack, shift, slow                   +1.846 ns
Clock latency, skew (clk, slow)            3.655 ns, 0.551 ns
Clock slew at registers (typical)          136.9 ps (limit 150 ps)
Worst SRAM input slew (typical)            0.265 ns at ``A_DIN[48]`` (limit 0.476 ns)
Equivalence, final to synthesized          4,682 of 4,682 registers, 1,600 macro inputs
RTL to final netlist                       4,683 of 4,683 registers, 197 outputs
LVS                                        103,973 instances, 24,242 nets, 361 ports
DRC                                        0 (862 KLayout rules)
Static IR drop, top grid                   0.088%
Power                                      126.1 mW, of which SRAMs and lanes 111.1 mW
Coverage, lines and branches               99.3%, 98.5%
Mutants caught                             93.3% of all, 80.0% of control
=========================================  =====================================

The lane macros are timed by their Liberty views in this run; the flat
timing below times them by their own netlists and parasitics.

The two hold cuts of ``scan_en`` that T8's run found to match no path
(``-through [get_ports scan_en]``) had been replaced at ``5bec231`` by hold
cuts between the two asynchronous shift clocks. On T8's database, a rerun of
the check's own audit script with the old lines gave 0 paths for one and,
on a second rerun, 668 paths for the other, where the first had given 0:
OpenSTA's ``-through`` on a top-level input port did not match reliably.
With the clock-to-clock cuts, ``exceptions`` and ``slack`` pass on T9.

Second run: build/signoff/top-T9b
---------------------------------

The same command at commit ``615434e``, with the cleaned pending list.
It took 60 minutes and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock design size structure equiv grid placement crossings lvs routing
   PASS  parasitics electrical slack corners antenna bench coverage power clocks
   PASS  constrained sdc exceptions macros ir rtl gatesim drc mutants levels goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fulnek: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures equal those of the first run.

3 Own checks
============

``make signoff-own`` at commit ``5bec231`` on lane run L9 (``main-eco``)
and top run T9 (``main``), each with its fault run
(build/own-signoff/steps/signoff-own.txt). Every step passed.

.. code-block:: text

   FLAT func  slow  setup WNS   +0.057  hold WNS   +0.152  PASS
   FLAT func  fast  setup WNS   +2.949  hold WNS   +0.056  PASS
   FLAT shift slow  setup WNS   +1.846  hold WNS   +0.152  PASS
   FLAT shift fast  setup WNS   +6.026  hold WNS   +0.056  PASS
   CLOCK clk   slow  sinks  19702  insertion  4.221 ns (at most 5.100)  spread  0.682 ns (at most 0.700)  PASS
   CLOCK pclk  slow  sinks    328  insertion  1.147 ns (at most 5.100)  spread  0.164 ns (at most 0.700)  PASS
   ROUTED lane_utilization    52.83% (at most 53.00%)  PASS
   ROUTED lane_channels       29.76 um (at most 30.00)  PASS
   ROUTED strip_channels      11.34 um (at most 30.00)  PASS
   ROUTED outline            4127.04 x 2063.88 um, ratio 1.9997  PASS
   IR VDD  top 0.046% + lane 0.951% = 0.997% (at most 3.00%)  PASS
   IR VSS  top 0.087% + lane 1.133% = 1.221% (at most 3.00%)  PASS
   scan-sim lane: PASS (4 chains, 958 to 959 flip-flops, no mismatch)
   scan-sim top: PASS (17 chains, 328 to 1,231 flip-flops, no mismatch)
   xcheck: PASS
   sim-top-long: 2 passed, 0 failed, 44.9 s

Flat timing reads each level's final netlist and extracted parasitics in
one session, both modes, slow and fast corners. Its worst functional setup
path (+0.057 ns) lies inside a lane, as in the lane's own run. The clock
spread of 0.682 ns across the hierarchy is within 0.018 ns of the 0.7 ns
limit. The fault runs caught a late wire in ``u_lane3``, a late clock in
``u_lane2``, a wide channel, heavy lanes, a broken link in lane chain 1 and
an unknown ``pic_done_valid``.

4 RC agreement on L9
====================

``make rc-agreement LANE_RUN=main`` at commit ``5bec231`` compared lane
run L9's global-route estimate (5_1_grt.odb, the fitted layer RC) with the
extraction of its routed database before the ECO:

.. code-block:: text

   RC AGREEMENT PASS setup WNS: estimated +0.132 ns, extracted -0.064 ns, difference +0.196 ns, limit 0.26 ns
   RC AGREEMENT FAIL net delay: 617 of 872 nets longer than 200 um within 10% (70.8%), limit 90%
     stage delay error: median +0.9%, 5th to 95th percentile -12.7% to +23.3%

The worst nets are overestimated by the driver's delay, not the wire's: on
``_03403_`` (263 um routed, an ``a22oi_1`` driving two loads) the estimate
puts 58.9 fF of wire on the net against 27.0 fF extracted, so the driver
reads 0.725 ns against 0.439 ns. The per-layer fit takes one capacitance
per layer over all nets (Metal2 at 0.61 times the kit's value, Metal5 at
1.28), so a net that global routing lays on other layers, or on a longer
path, than the detailed router does is off by more than the layers' mean.
Whether that is the cause on ``_03403_`` was not traced beyond its
capacitance. The miss stays in signoff/pending (rc_agreement).
