.. ==================================================================
.. IR2.rst
.. Hierarchical IR drop at the workload's activity
.. ==================================================================

=========================================
IR2: IR drop at the workload's activity
=========================================

1 Starting point
================

On the closing run T16 (lane L15), ``make ir-hierarchy`` passed at 1.408%
(VSS), with every level's power taken from the timer's default activity on
the inputs. That gave a lane 100.5 mW, against 25.7 mW from the sign-off
command's power check, while the specification takes the activity for
power from the top bench's sustained workload. The lane's own drop was
1.325% against the sign-off command's 0.084%.

.. code-block:: text

   IR lane  VSS  power  100.53 mW  worst drop  15.899 mV (1.325%)
   IR VSS  u_lane0  top  0.083% + lane  1.325% =  1.408% (at most 3.00%)  PASS

2 Fix
=====

``make activity`` builds the top bench with a dump hook
(``tb/fulnek_tb_activity.sv``, bound into the bench, which is otherwise
unchanged) and runs ``+test=workload``. Once the dispatcher's eight streams
are all busy, the hook waits 500 cycles and writes 4,000 clk cycles of VCD,
then ends the run. Verilator ignores ``$dumpoff`` and the scope of
``$dumpvars``, so the run cannot go on to its own end. The workload's
checks and its throughput figure stay with ``make sim-top``.
``flow/signoff/activity_saif.py`` counts toggles and time high over the
window for the pins that carry an RTL name in each netlist (register
outputs, clock-gate and SRAM pins, ports and logic outputs on named nets),
and writes them as SAIF under the netlists' instance names. The timer
matches a SAIF name with escaped brackets and plain dots, so the dots that
flattening leaves in instance names are not escaped.

``flow/signoff/ir_drop.tcl`` analyzes both rails at the default activity
first, as the bound. It then reads the SAIF with each lane's scope on the
lane's netlist, and with ``fulnek_tb/dut`` on the top's. The lane's drop is
analyzed at the heaviest copy's activity, and the top draws each copy's own
power at that lane's pins. A level with fewer annotated pins than 85% of its
flops ends with ``IR annotation ... MISS`` and exit status 2. ``make
ir-hierarchy-fault`` now also reads the lane's activity under the top's
scope, which annotates 109 pins, and must see that miss. The heavy-lane
fault now draws 1,000 times each lane's power, since at 100 times the
workload's power the sum was 3.354%, close to the 3% limit.

A first version (commit ``3b7fd63``) annotated only registers, clock gates,
SRAMs and ports. It gave a lane 44.1 mW and a VSS drop of 0.766%, and the
timer propagated 27 transitions a cycle onto the D input of
``u_decoder.stage2_sum[17]``. With the named logic nets annotated too, that
input carries 0.50 a cycle, and the lane 35.8 mW.

3 Result
========

The figures below were measured on the T16 databases with the activity run
of commit ``9a8be0e``, at the typical corner.

=================================  ===============  ==============
Figure                             Before (default  After
                                   activity)        (workload)
=================================  ===============  ==============
Lane power, heaviest copy          100.53 mW        35.82 mW
Top power, own cells and SRAMs     114.29 mW        22.60 mW
Block power, top and four lanes    516.43 mW        165.42 mW
Lane drop, VDD and VSS             0.639%, 1.325%   0.368%, 0.388%
Top drop at a lane, VDD and VSS    0.044%, 0.083%   0.016%, 0.030%
Sum, VDD and VSS                   0.683%, 1.408%   0.384%, 0.417%
Annotated pins, lane and top       none             5,500 and 7,934
=================================  ===============  ==============

The four lanes drew 35.82, 35.77, 35.69 and 35.55 mW, and all eight
streams were busy in every cycle of the window. The log of the judged run
ends as follows.

.. code-block:: text

   IR annotation top      fulnek_tb/dut: 7934 pins from the workload, at least 3979 (85% of 4682 flops)  PASS
   IR power top   22.60 mW + lanes  142.83 mW = block  165.42 mW at the workload
   IR power top  114.29 mW + lanes  402.13 mW = block  516.43 mW at default activity
   IR VSS  u_lane0  top  0.030% + lane  0.388% =  0.417% (at most 3.00%)  PASS

The sign-off command's figure for the lane is 0.084%. The workload's power
accounts for a factor of 1.4 of the 4.6 between it and the lane's drop
here, against 3.9 of 15.8 with the default activity. The rest is discussed
in the integration notes, section 9.

The steps took the following wall times on one thread each, with the
simulator built on four, in a run of ``make ir-hierarchy`` from an empty
activity folder that took 224 s.

============================  ========
Step                          Time (s)
============================  ========
Simulator build               70
Workload run to the window    1
SAIF from the 78 MB VCD       6
Lane session                  71
Top session                   76
============================  ========

``make ir-hierarchy-fault`` then took 203 s, and caught both faults. With
1,000 times the workload's power, every lane's VSS sum was about 29.9%.

4 Open
======

* 292 of the lane's 3,833 flops and 316 of the top's 4,682 are not found in
  the simulation by name (elements of unpacked arrays that synthesis
  renamed, duplicates of a renamed register, re-encoded state registers).
  They take propagated activity.
* The unnamed logic takes propagated activity, which counts no glitches and
  treats the inputs of each gate as independent. The lane's logic power is
  12.5 mW here against 3.2 mW at sign-off.
* The window is 4,000 cycles at full load. The start and end of the
  pictures, when fewer streams are busy, are not in it.
* Each lane's drop is that of the heaviest copy, which differs from the
  lightest by 0.8%.
* The rest of the factor between this drop and the sign-off command's was
  not taken apart, and ``make signoff`` was not run with these changes.
