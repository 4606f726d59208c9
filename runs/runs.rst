.. ==================================================================
.. runs.rst
.. Flow runs of the lane and the top
.. ==================================================================

=========================================
Fulnek-ED flow runs
=========================================

1 Runs
======

Each run is an ORFS flow variant under ``build/flow/<level>``, named in the
first column, and was taken through placement. Timing is at placement with
ideal clocks, scan flops, clock gates, 5% derates and 0.26 ns setup
uncertainty, on the technology set-up's layer RC. The top reads the lane
through its abstract and the per-corner timing views of the lane run
named in the second column, so its figures are estimates. No run was
routed, so there is no DRC count and the overflow is the placer's RUDY
estimate.

The table gives the figures of every run.

=====  ======  =========  ========  ========  ========  =========  ========  =====  ======  =========  =====
Run    Lane    Stage      WNS slow  TNS slow  WNS fast  Hold WNS   Overflow  DRC    Cells   Area um2   Util
=====  ======  =========  ========  ========  ========  =========  ========  =====  ======  =========  =====
L1     own     placed     +0.575    0.000     +3.883    -0.536     10.1%     n/a    24,852  427,698    51.2%
L2     own     placed     +0.589    0.000     +3.812    -0.477     10.0%     n/a    25,030  429,209    51.3%
L3     own     placed     +0.589    0.000     +3.812    -0.477     10.0%     n/a    25,030  429,209    51.3%
T1     L1      placed     -0.392    -1.319    +1.865    -4.705     64.6%     n/a    18,726  422,893    83.1%
T2     L1      placed     +0.889    0.000     +3.150    -2.262     64.7%     n/a    18,751  423,076    83.1%
T3     L2      placed     +0.884    0.000     +3.136    -2.197     64.7%     n/a    18,720  422,753    83.1%
T4     main    placed     +0.884    0.000     +3.136    -2.197     64.7%     n/a    18,720  422,753    83.1%
L4     own     placed     +0.505    0.000     +3.926    -0.469     n/a       n/a    24,987  427,865    51.0%
L4     own     cts        +0.19     0.000     n/a       n/a        n/a       n/a    27,052  496,053    56.0%
L4     own     grt fail   n/a       n/a       n/a       n/a        2,025     n/a    27,052  496,053    56.0%
T5     L4      placed     +1.098    0.000     +3.231    -2.190     n/a       n/a    18,702  422,577    83.0%
L5     own     placed     -0.338    -6.528    +4.006    -0.462     n/a       n/a    26,134  441,848    52.2%
L5     own     cts        +0.01     0.000     n/a       n/a        n/a       n/a    28,348  515,620    57.3%
L5     own     grt fail   n/a       n/a       n/a       n/a        2,783     n/a    28,348  515,620    57.3%
=====  ======  =========  ========  ========  ========  =========  ========  =====  ======  =========  =====

Cells and area are the standard cells of the level itself. Utilization
counts standard cells and macros over the core, and at the top the lanes
too. Hold is the worse of the two corners before any clock tree. At the
top the RUDY estimate counts the tiles over the lanes, whose abstract
blocks every layer up to TopMetal1, so it does not measure the strip.

2 Records
=========

The runs that decided something have a record of their own:

- L1.rst: first synthesis, cell counts and the derived lane outline;
- T1.rst: lane views written from an ideal clock, and the fix;
- L2.rst: scan chains and supply connections found by the CI check;
- T3.rst: chain 16 pins found on the wrong edge by the floorplan check;
- L3.rst: placement blockages over the halos, tried and taken out;
- T4.rst: the top synthesized with the lane as a black box;
- L4.rst: clock tree and the first global route, failed over the parent store;
- L5.rst: SRAM interface fences in the channel and the east gap.

The lane run ``main`` and the top run T4 were made with the scripts as
they stand and match L2 and T3.

3 Synthesis
===========

Cell counts at the first synthesis of each level, without ABC's buffers,
are given below.

=======  ========  =======  =======
Level    Planned   Counted  Over
=======  ========  =======  =======
Lane     16,000    19,326   +20.8%
Top      14,000    15,022   +7.3%
=======  ========  =======  =======
