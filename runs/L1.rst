.. ==================================================================
.. L1.rst
.. Lane run L1: first synthesis and the lane outline
.. ==================================================================

=========================================
L1: first lane synthesis and outline
=========================================

1 Synthesis
===========

The lane was synthesized flat with the area script of ABC against the slow
corner (``make lane-synth LANE_RUN=L1``). ABC's buffers are removed at the
floorplan, so they are left out of the count. The cell groups are listed
below (``flow/synth_size.py``, areas from Liberty).

=============  =======  ==========
Group          Cells    Area (um2)
=============  =======  ==========
Logic          15,487   143,024
Flip-flops     3,839    188,068
ABC buffers    1,798    16,607
SRAM macros    3        309,542
=============  =======  ==========

The lane has 19,326 cells without ABC buffers against the planned 16,000,
which is 20.8% over. The RTL changed once during the run; the first netlist
had 19,201 cells and gave the same outline.

2 Outline
=========

Every flop has a scan twin that is 14.5 um2 larger, so the scan netlist is
386,816 um2. The tree and the repairs are taken to add 17.5% of that area,
and with the SRAMs the lane then holds 764,051 um2. At the lane's 53%
utilization the core is 1,441,606 um2.

The die is 2:1 with four lanes across, three 30 um channels and two 30 um
margins, and above the lanes a 30 um channel, the 420 um strip and a
margin, so 4 W + 150 = 2 (H + 510). With W H equal to the core area this
gives H = 1,493.10 um (395 rows) and W = 963.84 um (2,008 sites). The lane
is 963.84 um by 1,493.10 um, against the preliminary 930 um by 1,440 um, and
the die becomes 4,006.08 um by 2,003.40 um.

3 Placement
===========

The placed lane meets the placement goal at the slow corner but not the
stage margin. The figures are listed below.

===========================  ==========
Figure                       L1
===========================  ==========
Setup WNS, slow (ns)         +0.575
Setup TNS, slow (ns)         0.000
Setup WNS, fast (ns)         +3.883
Hold WNS, slow / fast (ns)   -0.536 / -0.235 (no tree yet)
Standard cells               24,852
Standard-cell area (um2)     427,698
Utilization                  51.2%
RUDY overflowed tiles        10.1%
===========================  ==========

The placed utilization is already 51.2%, since placement grew the scan
netlist by 10.6%. The 17.5% allowance leaves 1.8 points for the tree and
the hold buffers, which may not be enough: the routed figure must be
measured before the outline is frozen.

The worst path lies in the RTL. It starts at
``g_stream[0].u_debinarizer.inflight_step[1]`` and ends at the stream input
FIFO entries ``g_stream[0].u_input.g_entry[*].stored[*]``, through 27 cells
and 7.40 ns of data arrival. Its tail is a NAND2 with a fanout of 8 that
selects every entry's write multiplexer.
