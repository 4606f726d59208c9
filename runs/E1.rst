.. ==================================================================
.. E1.rst
.. Trial of ECO 1 on the top with spare cells
.. ==================================================================

==========================================
Run E1: ECO 1 in metal on the spare cells
==========================================

1 Change and base
=================

ECO 1 makes a write to DONE_COUNT clear it (doc/interface.rst, section
3.3). The RTL patch, eco/eco1/rtl.patch, opens the clock gate
``u_done_gate`` on the write as well as on a completion, gives
``done_count`` the value 0, or 1 with a completion in the same cycle, and
lets ``done_tag`` and ``done_status`` load only on a completion. The
patched RTL is synthesised on its own (``make eco1-synth``), and that
netlist is ``files.synth`` of signoff/fulnek_eco1.toml.

E1 is the trial of ``flow/eco/eco1.tcl`` on the base top T22 (lane L20),
``make lane-final top-final`` of the spare commit ``9576ca1`` with the
release's later scripts (runs/T22.rst). It took seven attempts, a to g,
each on the same base database. The closing run of release 1.3 repeats
attempt g on a base built from the same commit (runs/T23.rst).

2 Patch plan
============

The table gives the spare cells by function. Every cell comes from the
spare groups of doc/techsetup.rst, section 3.8. None is added, removed or
moved.

==============================  =====  ===============================================
Function                        Cells  Kind
==============================  =====  ===============================================
Decode, east group (r0_c1)      4      ``a21oi_1``, ``inv_2``, 2 ``and2_2``: paddr[4:2] clear, paddr[5] set
Decode, west group (r0_c0)      7      ``nor4_1``, ``a21oi_1``, ``and2_2``, ``nand2_2``, ``nand4_1``,
                                       ``nor2_2``, ``buf_4``: paddr[11:6] clear, the access, the clear
Inverted clear                  3      ``inv_2`` and two ``buf_4`` of 8 and 7 loads
Clock gate enable               2      ``nor2_2``, ``inv_2``: completion or clear
DONE_COUNT bits 1 to 15         15     ``and2_2``: increment and not clear
DONE_COUNT bit 0                1      ``mux2_2``: the completion on a clear
DONE_LAST hold (11 flops)       11     ``mux2_2``: new data only on a completion
Completion to the selects       2      ``buf_4`` of 6 loads each
Total                           45
==============================  =====  ===============================================

The spares are matched to the pins they serve with the shortest longest
distance that a matching allows. The farthest is 134.6 um from its
flop. eco/eco1/spares.txt lists each spare, its function and distance, as
the script wrote it; ``make eco1-plan-check`` holds every later build of
the ECO to that list.

3 Attempts
==========

Each attempt below was stopped by a check, and the next one took the
cause out.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Attempt
     - Seen
     - Cause and fix
   * - a
     - ``[ERROR DRT-0222] Pin spare_r0_c3_tie1/L_LO is not visited by any
       guide``
     - A tie whose every spare input was taken keeps a net of one pin.
       Removing the net counted the tie as a removed cell
       (``cells_removed: 7``), so such nets now stay, unrouted and special.
   * - b
     - ``fail opens: 46 of 26068 signal nets open: eco1_completion_1 ...``,
       among them six trunk and H-tree nets, with six Metal5 minimum-area
       errors (DRC ``M5.d``); ``LONG NET DRIVERS eco1 FAIL: 10 of 3599``
     - The incremental route had begun after the edits, so the changed
       nets had stale guides; it now begins before them. The x1 APB input
       buffers' nets grew past 200 um to a decode at the clock gate; the
       decode moved beside the buffers.
   * - c
     - the same six trunk nets open
     - The trunk guides were put back after the incremental route, with no
       change: the detailed router takes the trunk up on its own.
   * - d
     - ``[ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.``
     - The trunk and H-tree nets were held as special nets with their
       shapes as special wires, but kept their guides; held nets now lose
       them.
   * - e
     - routing, parasitics, frozen and equivalence pass, ``nets_rerouted:
       505``, DRC and LVS pass; ``LONG NET DRIVERS eco1 FAIL: 2``: net931,
       net932 (``sg13g2_buf_1``)
     - The input buffers of paddr[4] and paddr[5] sit 350 um east of the
       others. The decode was split into an east and a west part.
   * - f
     - ``LONG NET DRIVERS eco1 FAIL: 1``: ``_00512_`` (``sg13g2_xor2_1``)
     - Taking the closest pair first left count bit 1 221 um from its
       spare. Spares are matched with the shortest longest distance since.
   * - g
     - every check run passes
     - none

4 Attempt g
===========

The script's own lines:

.. code-block:: text

   ECO: 7 tie nets left without a load are kept unrouted
   ECO: 45 spares used, 112 nets touched
   ECO: 17 trunk and H-tree nets held
   [INFO DRT-0199]   Number of violations = 787.
   [INFO DRT-0199]   Number of violations = 573.
   [INFO DRT-0199]   Number of violations = 560.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   ECO antenna: 0 nets over the ratio after routing

The detailed route took 3 min 47 s on 6 threads. No antenna diode was
needed. The sign-off command on the ECO top (``--only`` routing,
parasitics, frozen, antenna, equiv, structure, goals, slack, electrical,
build/signoff/eco1-E1g) passed every one of these checks but ``goals``,
whose two errors are figures that the selected checks do not measure
(``bench_bins_per_kcycle``, ``die_area_um2``). Its frozen figures:

==================  =====  ==========
Figure              E1g    Goal
==================  =====  ==========
``cells_added``     0      at most 0
``cells_removed``   0      at most 0
``cells_moved``     0      at most 0
``cells_resized``   0      at most 0
``nets_rerouted``   507    at most 520
==================  =====  ==========

Of the 507 rerouted nets, 112 are the nets that the ECO touched (the tie
nets that lost pins among them), 7 are tie nets left with no load, whose
wires go, and 388 are nets that the detailed router moved while it
cleared the 787 violations of its first pass. The bound of 520 in
signoff/fulnek_eco1.toml is that sum with 13 to spare.

``make rc-agreement long-nets`` at the level ``eco1`` (the ECO top against
the base top's global route):

.. code-block:: text

   RC AGREEMENT eco1 PASS net delay: 3080 of 3412 nets longer than 200 um within 10% (90.3%), limit 90%, 5 not comparable and counted as misses
   LONG NET DRIVERS eco1 PASS: 0 of 3597 nets routed over 200 um driven by a cell of drive strength 1 or less

The own checks of the hand-off (flat timing and clock, routed floorplan,
IR drop, scan shift, four-state simulation and the top runs on the
patched copy) passed on attempt e's database (build/own-signoff of the
trial). ``make eco1-fault`` stopped the script on an added cell, a moved
cell and a net over the fanout limit, and ``make eco1-plan-check-fault``
caught a plan with one spare moved to another group.

**Patched paths.** ``make eco1-paths`` times the 28 endpoints that the
ECO changes (the D pins of DONE_COUNT and DONE_LAST and the clock gate's
enable) in flat sessions of the base top and of the ECO top, each with
its own extraction and the lane's netlist and SPEF. The table gives the
worst of them and three single endpoints (build/eco1-paths of the trial).

==========================================  ================  ================
Endpoint                                    T22 (before)      E1g (after)
==========================================  ================  ================
Worst setup, slow corner                    +7.711 ns         +7.359 ns
Worst hold, fast corner                     +0.240 ns         +0.284 ns
``u_done_gate.u_cell/GATE``, setup          +17.651 ns        +9.110 ns
``done_count[1]/D``, setup                  +18.738 ns        +8.976 ns
``done_tag[0]/D``, setup                    +7.781 ns         +7.559 ns
==========================================  ================  ================

The worst setup path after the ECO is the crossing's held data into
DONE_LAST through its new hold multiplexer, timed by the crossing's
8.62 ns bound:

.. code-block:: text

   0.333    0.333 v u_completion_cdc.dst_data[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.206    0.539 v long_place_56513208/X (sg13g2_buf_4)
   0.326    0.887 v spare_r0_c2_4_sg13g2_mux2_2/X (sg13g2_mux2_2)
   0.004    0.891 v u_apb.done_status[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
            7.359   slack (MET)

The clearing write's paths start at the APB inputs, 8 ns after pclk, and
run through the decode by the input buffers and the spare buffer to the
count; they keep about 9 ns of a 20 ns period.

5 Not checked in E1
====================

DRC ran on attempt b, where it failed on the six trunk errors above, and
on attempt e, which passed DRC (3 of 3 items) and LVS (12 of 12,
build/signoff/eco1-E1e-decks). Attempts f and g, which moved only the
decode and the matching of spares, were not taken through DRC or LVS;
the closing run does that.
