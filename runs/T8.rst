.. ==================================================================
.. T8.rst
.. Top run T8 on lane run L8
.. ==================================================================

=========================================
T8: top on the routed lane L8
=========================================

1 Run
=====

T8 is the top built with the committed top scripts on the views of lane
run L8 (variant ``v4-eco``), with the lane abstract written open at its
pins by the lane's views step, and design repair 30% below each slew and
capacitance limit.

The first attempt missed every stage margin (placement -0.118 ns, tree
-0.534 ns, global route -0.714 ns), and only on ``scan_en`` paths: the lane
views carry the lane's own ``scan_en`` tree as 2.3 ns of setup at the
lanes' ``scan_en`` pins, while the flow SDC gave ``scan_en`` 3.45 ns
outside. With 0.5 ns, which still binds harder than the shift mode's 30 ns
of 40 ns, the run met every margin.

==============  ===========  ===========
Stage           Setup WNS    Hold WNS
==============  ===========  ===========
Placement       +0.969 ns
Clock tree      +0.627 ns    +0.123 ns
Global route    +0.282 ns    +0.161 ns
==============  ===========  ===========

Global routing had no overflow and detailed routing ended with no
violation. Placement to GDS took 35 minutes on 8 threads.

2 Sign-off
==========

``signoff run signoff/fulnek.toml -D top=T8 -D lane=...v4-eco`` passed
lock, design, size, placement, structure, antenna, grid, crossings, power,
parasitics, corners, sdc, coverage, ir, bench, gatesim, mutants and goals,
routing and macros included. It failed on the items below, each of which
was taken to the committed scripts before run T9.

=============  ==========================================================
Check          Finding on T8
=============  ==========================================================
equiv          16 lane ``scan_in`` pins changed, the top's segments being
               stitched ahead of the lanes
rtl            ``m_axi_rready`` merged into ``m_axi_bready`` by synthesis,
               and 65 ``u_read.beat_data`` registers behind it
electrical     2 SRAM data inputs of ``g_prefetch[1]`` at 0.508 ns of slew
               (typical, limit 0.476 ns), driven over some 730 um
slack          shift hold -1.722 ns, ``scan_en``'s pclk budget reaching clk
               registers
clocks         2 clock pins at 155.4 ps of slew (typical, limit 150 ps)
lvs, levels    lane GDS of L8 without a passing run of its own
drc            klayout killed for memory while other runs loaded the machine
=============  ==========================================================

The ``constrained`` and ``exceptions`` results of that run are void, since
the shift SDC was edited while it ran. On the SDC as committed, ``slack``,
``constrained`` and ``sdc`` pass on T8 (``--only``), and ``exceptions``
finds that the two hold cuts of ``scan_en`` match no path.
