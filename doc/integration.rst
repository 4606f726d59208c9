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

2 Views
=======

The Makefile builds the views below from a clean checkout. The chip uses those
of ``fulnek``. The views of ``fulnek_lane`` are handed over as well, for flat
analysis across the hierarchy.

===========  ======================  =============================================
View         Levels                  Content
===========  ======================  =============================================
GDS          fulnek, fulnek_lane     layout, SRAM macros from the kit merged in
LEF          fulnek, fulnek_lane     abstract with outline, pins and obstructions
Liberty      fulnek, fulnek_lane     one per corner: slow (1.08 V, 125 C), fast
                                     (1.32 V, -40 C) and typical
Netlist      fulnek, fulnek_lane     routed gate-level Verilog
SPEF         fulnek, fulnek_lane     one per corner: maximum RC, minimum RC and
                                     typical
SDC          fulnek, fulnek_lane     one per mode: func and shift
===========  ======================  =============================================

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
on either side. The block's measured insertion delay and skew are to be
measured.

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

5 Resets
========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, asserted asynchronously and released through a two-stage
synchronizer inside the block, so they need no timing relation to either
clock. Each
must be held low for at least 120 ns (interface specification, section 5.1).
The AXI interconnect and the synthesis block must be reset with ``rst_n`` and
discard their outstanding transfers with it. A reset of one domain
alone is allowed and behaves as the interface specification, sections 5.3 and
5.4, describes. ``test_mode`` bypasses both synchronizers and must be 0 in
functional operation.

6 AXI4 signals not on the block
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
without a response. No burst crosses a 4 KB boundary.

7 Pins
======

The pins lie on the sides below. Their exact positions are set by the block's
pin placement and are given by the LEF view.

==================================  ==========================================
Ports                               Side
==================================  ==========================================
m_axi_*                             north, near the middle
apb_*, irq, pclk, presetn, rst_n    west
pic_done_*                          east
clk                                 southwest corner
scan_en, test_mode                  west
scan chains 0 to 7 and 16           west
scan chains 8 to 15                 east
==================================  ==========================================

8 Power and layers
==================

The supplies are ``VDD`` and ``VSS``, with the block's supply pins on
TopMetal2. The block routes signals on Metal1 to TopMetal1 and carries its
grid straps on TopMetal2 over the whole block, so chip-level wiring must not
cross it. The static IR drop inside the block is at most 3% per rail, counted from
its supply pins and shared as 2.0% inside each lane and 1.0% at the top level.
The drop of the chip grid up to those pins is not part of this figure.

9 What the integrator provides
==============================

The chip must provide the following:

* ``clk`` from the chip clock pad at the southwest corner and ``pclk`` from the
  APB subsystem, balanced as in section 3;
* ``rst_n`` and ``presetn`` at their minimum length, with ``rst_n`` also
  resetting the AXI interconnect and the synthesis block;
* an AXI4 interconnect that takes the defaults of section 6 and returns read
  data in request order;
* drivers and loads at the ports no worse than those of section 4, and
  neighbours that meet the port budgets from the same clock reference;
* ``test_mode`` and ``scan_en`` at 0 in functional operation, and the 17 scan
  chains connected to the chip's scan access at 25 MHz;
* ``VDD`` and ``VSS`` on the TopMetal2 pins.

10 Figures still open
=====================

The figures below are not yet measured. They are recorded from the block's
first complete run.

==========================  ======================  ===================
Figure                      Limit or plan           Measured
==========================  ======================  ===================
Clock insertion delay       at most 5.1 ns          to be measured
Clock skew                  at most 0.7 ns          to be measured
Static IR drop              at most 3% per rail     to be measured
Outline                     3.9 mm x 1.95 mm        to be measured
                            (preliminary)
Cell count                  78,000 planned          to be measured
Power at the workload                               to be measured
Pin positions                                       to be measured
==========================  ======================  ===================
