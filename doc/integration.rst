.. ==================================================================
.. integration.rst
.. Fulnek-ED chip integration notes
.. ==================================================================

==========================================
Fulnek-ED integration notes
==========================================

1 Block
=======

Fulnek-ED is handed to chip integration as one hard block, ``fulnek``, which
contains four placements of the hardened partition ``fulnek_lane`` and 16 SRAM
macros of the IHP SG13G2 kit. It runs at 116 MHz on ``clk`` and takes software
control over APB3 on ``pclk``. Its ports, registers and transfer rules are
given in the interface specification, and its floorplan and budgets in the
specification, sections 7 and 8.

The block of release 1.5 is ``fulnek`` as the flow lays it out (flow
variant ``main``, sign-off configuration ``signoff/fulnek.toml``), built in
the closing run T26 with lane L24. A write to DONE_COUNT clears it
(interface specification, section 3.3). In releases 1.0 to 1.2 a write to
DONE_COUNT changes nothing, so software written for them must expect the
clear.

2 Views
=======

``make views`` writes the views below from the final databases of both
levels into ``build/views``. The top's views are written from its final
database (flow variant ``main``), and the lane's from its final database
(flow variant ``main-eco``). The chip uses those of ``fulnek``. The views of
``fulnek_lane`` are handed over as well, for flat analysis across the
hierarchy. Nothing under ``build/views`` is committed. Its ``manifest.txt``
is generated with the views and lists each file with its flow variant,
database, commit and SHA-256 checksum.

=======================  ========================================  ====================
View                     File                                      Make target
=======================  ========================================  ====================
GDS                      ``fulnek/fulnek.gds``                     ``views``
LEF abstract             ``fulnek/fulnek.lef``                     ``views``
Liberty, one a corner    ``fulnek/fulnek.{slow,typ,fast}.lib``     ``views``
Netlist                  ``fulnek/fulnek.v``                       ``views``
Netlist with supplies    ``fulnek/fulnek.pg.v``                    ``views``
SPEF, one a corner       ``fulnek/fulnek.{slow,typ,fast}.spef``    ``views``
SDC, one a mode          ``fulnek/fulnek.{func,shift}.sdc``        ``views``
Lane views               ``fulnek_lane/fulnek_lane.*``             ``views``
Manifest                 ``manifest.txt``                          ``views``
Model accuracy           ``accuracy/accuracy.txt``                 ``views-accuracy``
=======================  ========================================  ====================

The views are made as follows.

* The GDS is the flow's ``6_final.gds``, which already holds the lanes and
  the SRAMs. The step stops if the lane cell or an SRAM cell in it is empty.
* The LEF abstract has the outline, the signal pins on the edges of
  section 8, and every used layer as obstruction, opened from each signal
  pin to its edge. The top's supply pins are its TopMetal2 straps only, and
  its Metal1 and TopMetal1 shapes at the outline are obstruction. The lane's
  abstract is the one that the top was built with.
* Each Liberty view is written in a session of its own, with one corner
  loaded, from the functional SDC. Every arc is measured again from the
  ports' own arrivals, so that no arc carries the SDC's driving cell
  (section 5).
* The netlists leave out fill, end caps and taps. Antenna diodes stay in,
  because the extracted nets run through their pins.
* The SPEF is extracted from the routed database with the kit's OpenRCX
  rules, scaled to the corner as the technology set-up's layer RC is. The
  corners are slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C) and
  fast (1.32 V, -40 C, minimum RC).
* The SDC of a mode is ``constraints/fulnek.<mode>.sdc`` as read on the
  routed top at the slow corner and written out again. Each port budget then
  names its reference register (section 4), and the file can be read
  without the sign-off set-up's scripts.

Both levels contain spare cells (technology set-up, section 3.8), which
the flow places after global placement (``flow/common/spares.tcl``) and
which stand in the netlists and the GDS like any other cell. Their instance
names begin with ``spare_r`` (for example ``spare_r0_c0_1_sg13g2_mux2_2``).
Every input of a spare is tied low through a ``sg13g2_tielo`` of its own
group, and its output is unconnected. No spare is used. The counts below
are those of the closing runs T25 (lane L23, top T25) and T26 (lane L24,
top T26), ties included.

=====  ======  ======  ====  ======================================
Level  Groups  Cells   Used  Cell kinds
=====  ======  ======  ====  ======================================
Lane   30      270     0     6 logic kinds and the diode, 60 ties
Top    42      1,302   0     10 logic kinds and the diode, 294 ties
=====  ======  ======  ====  ======================================

The spare list in eco/eco1/spares.txt names cells of release 1.3's layout
and does not apply to this one. A chip-level check that lists cells with an
unconnected output will list the spares. They must be kept, because a later
metal ECO is made on them.

The technology set-up (scripts, don't-use list, RC tables and stage margins) is
handed over with the views as the flow defaults for the next blocks.

3 Clocks
========

The block has the clocks below.

=======  ====================  ==============  =====================================
Clock    Functional            Scan shift      Source
=======  ====================  ==============  =====================================
clk      116 MHz (8.62 ns)     25 MHz (40 ns)  chip clock pad, entering at the
                                               southwest corner
pclk     50 MHz (20 ns),       25 MHz (40 ns)  APB subsystem, west edge
         asynchronous to clk
=======  ====================  ==============  =====================================

The block's clock insertion delay from the ``clk`` port to every flop and SRAM
clock pin is at most 5.1 ns, with at most 0.7 ns of skew across the hierarchy.
The NoC and the wavelet synthesis block must be balanced to the same insertion
delay, because the port budgets of section 4 count from the mean clock arrival
on either side.

The arrivals below were measured flat across the hierarchy from both
levels' netlists and SPEF, with a ``sg13g2_buf_4`` driving the clock port.
The slow corner is from ``make flat-clock`` in the closing run T26, on
top T26 with lane L24. T26 does not run ``make flat-clock-corners``, so the
typical and fast rows are still those of the closing run T21 of release 1.2
(lane L19), run on its build after it. Latest, earliest and mean are late
arrivals with the 5% derate at every flop and SRAM clock pin, as the
specification's limits count them; the mean is taken over all of them. The
skew column is the spread, latest less earliest.

=======  ======  =========  =============  ===========  =========  ========
Clock    Corner  Mean (ns)  Earliest (ns)  Latest (ns)  Skew (ns)  Run
=======  ======  =========  =============  ===========  =========  ========
clk      slow    3.892      3.623          4.121        0.497      T26, L24
clk      typ     2.731      2.571          2.892        0.321      T21, L19
clk      fast    1.890      1.781          2.012        0.231      T21, L19
pclk     slow    1.101      0.992          1.167        0.175      T26, L24
pclk     typ     0.705      0.635          0.743        0.108      T21, L19
pclk     fast    0.472      0.422          0.497        0.075      T21, L19
=======  ======  =========  =============  ===========  =========  ========

The clk figures cover 19,697 flop and SRAM clock pins and the pclk figures
328 flops. The earliest clk sinks are registers of the neighbour logic in
``u_lane2`` and ``u_lane3`` (``g_stream[0].u_neighbour.pair_address[2]``),
and the latest are registers of the top's first packer
(``g_packer[0].u_packer``). The port budgets count from one reference
register near the mean, whose early and late arrivals section 4 gives. The
slow clk figures were 4.252, 4.026, 4.485 and 0.459 ns on T21, and 4.169,
3.920, 4.430 and 0.510 ns on T16 (release 1.0). The spare cells are not on
the clock tree.

4 Port budgets
==============

The port budgets are given below as input and output delays outside the block.
They count from the mean clock arrival at the block's registers, not from the
clock port, so the block's insertion delay is carried in them at every corner.
The block is timed with a ``sg13g2_buf_4`` driving each input and a 20 fF load
on each output.

=============  =====  ===========  ============
Ports          Mode   Input delay  Output delay
=============  =====  ===========  ============
m_axi_*        func   3.9 ns       3.9 ns
apb_*          func   8.0 ns       8.0 ns
irq            func                3.4 ns
pic_done_*     func   3.4 ns       3.4 ns
scan_*         shift  10.0 ns      10.0 ns
=============  =====  ===========  ============

The ports of scan chain 16 are timed against ``pclk`` and all other scan ports
against ``clk``. ``scan_en`` has an input delay on both clocks.

The SDC views state the reference as ``-reference_pin`` on one register
clock pin, the one nearest the mean arrival. A chip that times the block
from its Liberty view has no such pin, so it must count the budgets from
the clock port and add the reference register's arrival. That arrival is
taken late for ``-max`` and early for ``-min`` delays, as the timer does
with a reference pin. The input delay is then the budget plus the arrival,
and the output delay the budget less it. The arrivals on the closing run
T25, on top T25 and on lane L23, are given below as ``make views-accuracy``
prints them, since its netlist sessions name the reference register. The
reference register is chosen again on each run, so it moves between runs.
(On T21 the top's clk reference arrived at 3.847 and 4.252 ns slow, 1.710
and 1.890 ns fast; the lane's at 1.581 and 1.748 ns slow, 0.692 and 0.764
ns fast.)

===========  =======  ======  ==========  ==========  =======================================================
Level        Clock    Corner  Early (ns)  Late (ns)   Reference register
===========  =======  ======  ==========  ==========  =======================================================
fulnek       clk      slow    3.5220      3.8928      ``u_lane1/g_stream[1].u_neighbour.pushed[3]``
fulnek       clk      fast    1.5659      1.7308      ``u_lane0/u_decoder.u_bank0.g_context[3].stored[4]``
fulnek       pclk     slow    0.9952      1.1000      ``u_apb.apb_prdata[7]``
fulnek       pclk     fast    0.4275      0.4725      ``u_apb.apb_prdata[29]``
fulnek_lane  clk      slow    1.6170      1.7872      ``g_stream[0].u_neighbour.parent_write_data[19]``
fulnek_lane  clk      fast    0.7074      0.7819      ``g_stream[1].u_neighbour.fifo[26]``
===========  =======  ======  ==========  ==========  =======================================================

5 Timing models
===============

The Liberty views are timing models of the routed levels with the 5% OCV of
the sign-off corners. Their arcs were measured as follows.

* Each setup and hold arc is the margin of the worst path from the input
  into a register, with the data path at the late derate and the clock path
  at the early one for setup, and the reverse for hold.
* Each clock-to-output table is nominal, because the chip derates the
  model's delay arcs like its own cells. It is moved to the level's own
  arrival at the budgets' 20 fF load, and keeps write_timing_model's slope
  for other loads. An output pin presents no load of its own.
* Every arc is measured with the SDC's ``sg13g2_buf_4`` driving each input,
  so that the net behind each port is driven as in the netlist, and counts
  from the arrival at the loads of the ports concerned, so that the driving
  cell's own delay is in no arc: the chip adds its own driver's delay into
  the pin's capacitance. The tables have no input slew axis.
* Each input pin's capacitance is the level's own, without the SDC's 20 fF
  load on the port.
* The fast model's clock-to-output tables come from each output's shortest
  path, and the slow and typical models' from its longest, since a chip
  times hold at the fast corner and setup at the slow one, and a model arc
  holds one table. Only ``irq`` (an OR of status and enable bits) has paths
  of different length: at the fast corner its shortest is 31 ps shorter
  than its longest (T14). A setup check at the fast corner from the fast
  model reads ``irq`` that much early.
* The clock tree path arcs of ``clk`` give the earliest and latest arrival
  at the level's register and SRAM clock pins from the port, which the
  top's tree balances the lanes against.
* The models carry functional arcs only. The scan ports, ``scan_en`` and
  ``test_mode`` are held by case analysis in the functional SDC and have no
  arcs, so shift timing at the chip is done on the netlist and SPEF views.

The timing model of each level was checked against its netlist and SPEF
(``make views-accuracy``, part of ``make signoff``). The model is placed
alone in a wrapper whose ports take the SDC's budgets, driving cells, loads
and derates, with the reference register's arrival of section 4 added to
each delay. The netlist is timed with the same SDC, the top linked flat
with its four lanes as ``flow/signoff/flat_timing.tcl`` links them. The
tables below give the worst slack of each interface in the closing run
T25, on top T25 with lane L23, setup at the slow corner and hold at the
fast one, in functional mode. A positive difference means that the model
reads more slack than the netlist. In shift mode every difference is the
same to within 0.1 ps. The check allows 20 ps and passed
(``ACCURACY PASS, every difference within 20 ps``); its fault run, a lane
model written without driving cells, was caught at up to 111.0 ps.

==========  ===  ========  ========  ========  ========  ========  ========
Interface   Dir  Setup     Setup     Diff      Hold      Hold      Diff
                 netlist   model     (ps)      netlist   model     (ps)
==========  ===  ========  ========  ========  ========  ========  ========
m_axi_*     in   +0.679    +0.679    -0.2      +0.146    +0.146    +0.5
m_axi_*     out  +1.709    +1.710    +0.6      +0.096    +0.095    -0.7
apb_*       in   +7.438    +7.435    -2.9      +0.094    +0.093    -0.9
apb_*       out  +10.997   +11.000   +3.2      +0.172    +0.169    -2.9
irq         out  +15.074   +15.078   +3.2      +0.351    +0.348    -2.9
pic_done_*  in   +1.717    +1.721    +4.6      +0.327    +0.324    -3.2
pic_done_*  out  +2.603    +2.603    +0.7      +0.512    +0.511    -0.6
==========  ===  ========  ========  ========  ========  ========  ========

The ``m_axi_*`` inputs have the least setup slack of the top's ports. Their
worst path runs from ``m_axi_arready`` to the read channel's burst register
``u_read.burst_dest[7]`` (``make flat-timing``).

The lane's model was compared in the same way at its own ports.

==========  ===  ========  ========  ========  ========  ========  ========
Interface   Dir  Setup     Setup     Diff      Hold      Hold      Diff
                 netlist   model     (ps)      netlist   model     (ps)
==========  ===  ========  ========  ========  ========  ========  ========
slc_*       in   +3.482    +3.468    -13.3     +0.125    +0.138    +13.3
slc_*       out  +4.331    +4.346    +15.0     +0.156    +0.144    -12.1
in_*        in   +3.460    +3.447    -13.3     +0.270    +0.283    +13.2
in_*        out  +4.288    +4.303    +14.9     +0.151    +0.139    -12.1
out_*       in   +3.540    +3.526    -13.4     +0.274    +0.287    +13.1
out_*       out  +4.358    +4.373    +15.0     +0.106    +0.094    -12.2
rst_n       in   +2.396    +2.383    -13.3     +0.175    +0.188    +13.1
==========  ===  ========  ========  ========  ========  ========  ========

The top's model agrees within 4.6 ps in both modes (T21: 3.0 and 3.2 ps in
functional and shift mode, T16: 3.5 and 3.7 ps). The lane's shows one
shift of the clock, 12 to 15 ps: every
input reads less setup slack and every output more, with the signs
reversed at hold. The model's ``clk`` pin is a lumped capacitance, where
the netlist has the 0.11 pF clock net with its resistance, and the
driving cell's delay into the two differs by that much. A chip that times
the lane from its model should keep 15 ps of margin at the lane's ports.
On the closing run T26 of release 1.5 the check passed again, with its
largest differences at 8.2 ps (top) and 15.1 ps (lane); the tables above
are T25's. The flat timing of T26 across top T26 and lane L24 passed in
both modes, with +0.581 ns of setup slack at the slow corner and +0.040 ns
of hold slack at the fast one in functional mode (``make flat-timing``).
The top's own sign-off, which reads the lane's model, passed on T26
(``SIGNOFF PASS fulnek: 30 passed``).

Before the fix of runs/V1.rst, the models had been written with an ideal
ramp at each port in place of the driving cell, and the outputs differed
by 27 to 45 ps (16 entries over 20 ps on T14). Earlier still, the lane's
views of the flow, which the top read on T11, carried the ports' driving
cell and no OCV. The lane's largest differences at each step were as
below.

========================  ===========  ==========  ==========  =========
Arc                       Flow views   Ideal ramp  Now         Cause
                          (L9)         (L9)        (L15)
========================  ===========  ==========  ==========  =========
rst_n setup, slow         +454 ps      +8.5 ps     -12.5 ps    no OCV
slc_* in, setup, slow     +293 ps      +8.4 ps     -13.1 ps    no OCV
out_* out, setup, slow    -86 ps       -38.9 ps    +14.7 ps    clock pin
in_* out, hold, fast      +68 ps       +17.6 ps    -12.2 ps    clock pin
========================  ===========  ==========  ==========  =========

6 Resets and test mode
======================

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, asserted asynchronously and released through a two-stage
synchronizer inside the block, so they need no timing relation to either
clock. The AXI interconnect and the synthesis block must be reset with
``rst_n`` and discard their outstanding transfers with it. A reset of one
domain alone is allowed and behaves as the interface specification, sections
5.3 and 5.4, describes. The resets are listed below.

=========  ======  ============  ==============  ==================================
Reset      Domain  Active        Minimum length  Release
=========  ======  ============  ==============  ==================================
rst_n      clk     low, async    120 ns          second rising clk edge after the
                                                 port rises
presetn    pclk    low, async    120 ns          second rising pclk edge after the
                                                 port rises
=========  ======  ============  ==============  ==================================

The minimum length is the interface specification's (section 5.1).

``test_mode`` bypasses both synchronizers, so that each reset is driven from
its port during scan, and must be 0 in functional operation. ``scan_en``
selects shift in every scan flop and enables every clock gate. The block
has full scan with mux-D scan flops in 17 chains, shifted at 25 MHz. The
chain lengths below were measured by the scan shift simulation
(``make scan-sim``) of the closing run T26, on top T26 with lane L24, and
are the same as on T16, T21 and T25. Every chain shifted with no mismatch. The
spare cells hold no flop, so they add no scan cell.

=======  ======  =======  ======  ==============================================
Chain    Clock   Length   Pins    Contents
=======  ======  =======  ======  ==============================================
0 to 7   clk     1230 to  west    one of the four chains of lane 0 or 1 (958 or
                 1231             959 flops), then a segment of top registers
8 to 15  clk     1230 to  east    the same for lanes 2 and 3
                 1231
16       pclk    328      west    the pclk registers
=======  ======  =======  ======  ==============================================

7 AXI4 signals not on the block
===============================

Both AXI4 masters omit the signals below. The interconnect must take them at
the values given.

======================  ===================  ===================================
Signal                  Value                Note
======================  ===================  ===================================
ARID, AWID              0                    read data and write responses
                                             return in request order
ARSIZE, AWSIZE          3                    8 bytes per beat
ARBURST, AWBURST        1                    INCR
ARCACHE, AWCACHE        0                    no cache attributes
ARPROT, AWPROT          0                    no protection attributes
ARLOCK, AWLOCK          0                    AXI4 default
ARQOS, AWQOS            0                    AXI4 default
ARREGION, AWREGION      0                    AXI4 default
WSTRB                   all ones             every byte written
======================  ===================  ===================================

The block keeps up to 4 reads outstanding and never issues more than 16 writes
without a response. No burst crosses a 4 KB boundary. The write beats are
sent in the order of their addresses, and ``m_axi_wvalid`` does not wait for
``m_axi_awready``, so a burst's beats can reach the interconnect before its
address is accepted (interface specification, section 4.2).

8 Pins
======

The outline of ``fulnek`` is 4127.04 um by 2063.88 um. Its signal pins lie
on the edges and layers below, as the LEF view of the closing run T25
gives them. The routed DEF of T26 places every one of the 361 pins where
T25's does. Positions count from the southwest corner, along the edge, at
the pin's centre. Except for ``clk``, the pin placer sets each pin's
position inside its group's edge region on every layout, so the positions
hold for this release only, and the chip takes each pin from its LEF view.

====================  =====  ======  ======  ====================  ===========
Ports                 Pins   Edge    Layer   Position (um)         Pin (um)
====================  =====  ======  ======  ====================  ===========
m_axi_*               224    north   Metal4  x 1630.56 to 2496.48  0.20 x 0.72
apb_*                 81     west    Metal3  y 1614.06 to 2023.14  0.72 x 0.20
irq, pclk, presetn    3      west    Metal3  y 1687.98 to 1689.66  0.72 x 0.20
rst_n                 1      west    Metal3  y 1554.42             0.72 x 0.20
clk                   1      west    Metal3  y 15.12               0.80 x 0.20
pic_done_*            13     east    Metal3  y 1614.90 to 1672.02  0.72 x 0.20
scan_en, test_mode    2      west    Metal3  y 1566.18 to 1568.70  0.72 x 0.20
scan chains 0 to 7    16     west    Metal3  y 1555.26 to 1573.74  0.72 x 0.20
scan chain 16         2      west    Metal3  y 1690.50 to 2021.46  0.72 x 0.20
scan chains 8 to 15   16     east    Metal3  y 1556.94 to 1573.74  0.72 x 0.20
====================  =====  ======  ======  ====================  ===========

The lane, 994.08 um by 1553.58 um on L24 as on L19, has every signal pin
on its north edge on Metal4, facing the top's strip.

9 Power and layers
==================

The supplies are ``VDD`` and ``VSS``, with the block's supply pins on
TopMetal2. The block routes signals on Metal1 to TopMetal1 and carries its
grid straps on TopMetal2 over the whole block, so chip-level wiring must not
cross it. The supply pins are the horizontal straps below, as the LEF view
of T25 gives them, unchanged from T21. Each runs across the full width of
the block, except the lowest VDD strap, which starts 16.7 um from the west
edge.

======  =========  ======  ==========  ==========  ===========================
Supply  Layer      Straps  Width (um)  Pitch (um)  Lower edges, y (um)
======  =========  ======  ==========  ==========  ===========================
VDD     TopMetal2  28      2.2         75.6        4.9, then 50.3 to 2015.9
VSS     TopMetal2  28      2.2         75.6        12.5, then 88.1 to 2053.7
======  =========  ======  ==========  ==========  ===========================

The lanes' supply pins are 13 vertical TopMetal1 straps per rail, 2.2 um wide
at a pitch of 75.6 um (L23, as on L19), which the top's TopMetal2 straps
join.

The static IR drop inside the block is at most 3% per rail, counted from
its supply pins and shared as 2.0% inside each lane and 1.0% at the top level.
The drop of the chip grid up to those pins is not part of this figure.

``make ir-hierarchy`` takes each level's power at the activity of the
sustained workload. The top testbench's workload run is simulated on the
RTL, and 4,000 clk cycles are dumped from 500 cycles after all eight streams
are first busy (``make activity``). The streams stay busy through the whole
window. The outputs of the registers, the clock gates' and SRAMs' pins, the
ports and the logic outputs on nets that keep an RTL name are written as
SAIF under the netlists' names. Each level reads it with its own scope
(``fulnek_tb/dut`` for the top, ``fulnek_tb/dut/u_lane0`` to ``u_lane3``
for the lanes). The rest of the logic takes activity that the timer
propagates from those pins. A level at which fewer pins are annotated than
85% of its flops fails the check.

Every lane is analyzed with each copy's own activity on its own netlist, so
the lane Liberty view's power is not used. The lane's drop is taken at the
heaviest copy's activity, and the top draws each copy's own power at that
lane's pins. The drop at the lane's worst terminal and the top's worst
terminal of that lane are then added per rail. The timer's default activity
on the inputs, propagated through the logic, is kept as a second bound and
is reported but not judged. Both levels are fed at their own supply pins.

The figures below are from the closing run T25, on the databases of top
T25 and lane L23, with the activity of the run's own workload simulation,
at the typical corner (``make ir-hierarchy``). On T26 the sums were
0.506% (VSS) and 0.421% (VDD) at the workload, and 1.508% and 0.823% at
the default activity, for 168.0 mW in the block.

=================================  ==============  ================
Figure                             Workload        Default activity
=================================  ==============  ================
Lane power, ``u_lane0``            36.51 mW        107.94 mW
Lane power, ``u_lane1``            36.46 mW        107.94 mW
Lane power, ``u_lane2``            36.38 mW        107.94 mW
Lane power, ``u_lane3``            36.24 mW        107.94 mW
Top power, own cells and SRAMs     22.58 mW        111.17 mW
Block power, top and four lanes    168.17 mW       542.93 mW
Lane drop, VDD                     0.430%          0.775%
Lane drop, VSS                     0.476%          1.418%
Top drop at a lane's pins, VDD     0.016%          0.047%
Top drop at a lane's pins, VSS     0.030%          0.089%
Sum, VDD                           0.446%          0.823%
Sum, VSS                           0.506%          1.508%
Annotated pins, each lane          5,710           none
Annotated pins, top                8,718           none
=================================  ==============  ================

The check needs 3,258 annotated pins in each lane (85% of its 3,833 flops)
and 3,975 at the top (85% of 4,677). On T25, 3,541 of the lane's flops and
4,361 of the top's were found by name in the simulation. The others are
elements of unpacked arrays, which synthesis renames, and state registers
that it re-encodes. The top's count of annotated pins includes the lanes'
ports.

On L23 the sign-off command's ``ir`` check gives the lane 0.094% (1.132 mV,
VDD) at 25.98 mW, from a gate-level simulation of the lane's own bench.
With the default activity, ``make ir-hierarchy`` gives 15.0 times that
figure, of which the power explains 4.2. At the workload it gives 0.476%
(VSS), 5.0 times the sign-off figure, of which the power explains 1.4
(36.51 against 25.98 mW). A factor of about 3.6 remains (4.4 on T21).
``make ir-hierarchy`` does not report its power by group, so the split was
compared on T16 only. There the lane's clock, register and SRAM power
agreed with the sign-off's (12.3, 10.0 and 0.98 mW against 12.2, 9.3 and
1.04 mW), since they are read from the workload at the clock gates,
registers and SRAMs. The logic's power did not (12.5 against 3.2 mW),
because most logic nets have no RTL name and take propagated activity,
which treats the inputs of every gate as independent. L23's sign-off gives
12.26, 9.20, 1.04 and 3.48 mW for the four groups (T21: 12.5, 9.2, 1.04
and 3.5 mW).

The two analyses agree on the worst VDD terminal of L23, at the clock
buffer ``clkbuf_6_20_0_clk_regs`` near (906, 428) um, where ``make
ir-hierarchy`` gives 5.157 mV and the sign-off 1.132 mV. They place the
worst VSS terminal apart. ``make ir-hierarchy`` finds it near (576, 1202)
um (5.714 mV), close to where it lay on T21, and the sign-off's voltage
file gives 0.496 mV there. The sign-off finds it at the clock buffer
``clkbuf_6_16_0_clk_regs`` near (635, 477) um (0.945 mV), where ``make
ir-hierarchy`` gives 0.339 mV. The mean terminal drop is close in both
(0.16 to 0.17 mV here, 0.20 mV at sign-off). Since the means agree and the
worst drops do not, the remaining factor is local. It lies in where the current is drawn or in the
two tools' grid models, and was not taken further apart. The judged
figure, the larger, is the one given for the block.

10 What the integrator provides
===============================

The chip must provide the following:

* ``clk`` from the chip clock pad at the southwest corner and ``pclk`` from the
  APB subsystem, balanced as in section 3;
* ``rst_n`` and ``presetn`` at their minimum length, with ``rst_n`` also
  resetting the AXI interconnect and the synthesis block;
* an AXI4 interconnect that takes the defaults of section 7, returns read
  data in request order and accepts write data ahead of its address;
* drivers and loads at the ports no worse than those of section 4, and
  neighbours that meet the port budgets from the same clock reference;
* ``test_mode`` and ``scan_en`` at 0 in functional operation, and the 17 scan
  chains connected to the chip's scan access at 25 MHz;
* ``VDD`` and ``VSS`` on the TopMetal2 pins;
* an antenna diode (``sg13g2_antennanp``) beside each input pin of
  ``fulnek`` and beside each gate that one of its outputs drives, because
  its LEF abstract carries no antenna areas. The block's own nets were
  judged on its merged GDS with every port undriven (``make antenna-gds``,
  doc/techsetup.rst, section 3.9), as the top does for its lanes.

11 Figures of the closing run
=============================

The figures below were measured on the closing run T26 of release 1.5
(runs/T26.rst), on top T26 with lane L24, except where a figure names
another run. Figures of the top that rest on the lane's abstract and timing
models, or on the SRAMs' views, are estimates in that sense. The flat
figures read both levels' netlists and SPEF. Sections 4 and 5 (reference
arrivals and the models' interface tables) and the detailed tables of
section 9 give T25's figures, as they say; T26's summary figures stand
beside them.

==========================  ======================  ==============================
Figure                      Limit or plan           Measured
==========================  ======================  ==============================
Clock insertion delay       at most 5.1 ns          4.121 ns (clk), 1.167 ns
                                                    (pclk), slow corner, flat
                                                    (section 3)
Clock skew                  at most 0.7 ns          0.497 ns (clk), 0.175 ns
                                                    (pclk), slow corner, flat
Static IR drop              at most 3% per rail     0.506% (VSS) and 0.421%
                                                    (VDD) at the workload's
                                                    activity, lane plus top;
                                                    1.508% (VSS) at the default
                                                    activity, a stated bound
                                                    (section 9)
Outline                     2:1, fixed at RTL       4127.04 um x 2063.88 um
                            freeze
Partition utilization       53%                     52.94% in the lane, the 167
                                                    SRAM diodes included
Channels between            at most 30 um           29.76 um between lanes,
partitions                                          11.34 um from each lane to
                                                    the top's strip
Cell count                  78,000 planned          27,521 placed at the top
                                                    and 27,420 in each lane,
                                                    spare cells included
Power at the workload       none                    168.0 mW for the block, the
                                                    top's 22.4 mW plus four lanes
                                                    of 36.3 to 36.5 mW, each from
                                                    its own netlist at the
                                                    typical corner (section 9);
                                                    an upper bound, since logic
                                                    without an RTL name takes
                                                    propagated activity. The
                                                    sign-off command's power
                                                    check gives 124.8 mW for the
                                                    top, counting each lane at
                                                    the 25.98 mW of the lane's
                                                    own run, and 26.0 mW for a
                                                    lane alone
Antenna ratio on the GDS    technology LEF: 200     no gate over either limit in
                            (metal), 20 (via)       the lane's or the top's
                                                    merged GDS
                                                    (``make antenna-gds``)
Pin positions                                       section 8
Timing-model accuracy       within 20 ps            top 8.2 ps, lane 15.1 ps
                                                    (section 5)
==========================  ======================  ==============================

The closing run T26 leaves the items below open.

* The RC agreement of the technology set-up (its section 3.3) is not met on
  net delay at either level. 252 of the lane's 1,022 nets routed over
  200 um lie within 10% of their extracted delay (24.7%), and 665 of the
  top's 3,585 (18.5%), against 90%. The setup WNS of the estimate lies
  0.091 ns (lane) and 0.085 ns (top) from the extracted figure, within the
  0.26 ns allowed. The miss concerns the parasitic estimate that the flow
  uses before detailed routing. Sign-off, the flat checks and the views use
  the extraction, so it does not change the block's views or timing.
* The sign-off command's antenna check does not see inside the lanes and
  SRAMs, and ``make antenna-gds`` stands in for it (a 'tool:' row of
  signoff/pending). It passes on both levels in T26.
* The top bench's run time, against the sign-off command's aim of 40 s,
  which is not a target of the specification. The twelve runs took 80 s
  together in T26, beside the own checks, the antenna deck and CI, against
  49.5 s in T25 and 34.9 s in T21. The figure follows the machine's load.
  It does not change the block's interface or timing.
