.. ==================================================================
.. V1.rst
.. Timing-model accuracy: cause of the output differences and the fix
.. ==================================================================

==============================================
V1: timing models against netlist and SPEF
==============================================

1 Starting point
================

``make views-accuracy`` on the views of the closing run T14 (lane L14,
commit ``7ff8d3b``) failed on 16 entries: every input agreed within
10.5 ps, and every output differed by 27 to 45 ps (largest: ``irq`` hold at
the fast corner, +44.6 ps). The models had been written from the
functional SDC with ``set_driving_cell`` taken out and each input's
transition set in its place.

2 Cause
=======

The worst setup path to ``out_coeff[15]`` of the lane (slow corner,
functional mode) was timed three ways with ``report_checks
-format full_clock_expanded``.

============================================  ==========  ===========  ==========
Figure                                        Netlist     Old model    Ideal ramp
                                              with        in its       session of
                                              driver      wrapper      the model
============================================  ==========  ===========  ==========
``buf_4`` delay to the ``clk`` loads          0.1816 ns   0.1884 ns    --
Load seen at ``clk``                          0.1287 pF   0.1487 pF    0.1287 pF
First clock buffer, ``clkbuf_regs_0_clk``     0.1896 ns   --           0.2191 ns
Clock port to ``out_coeff[15]``, derated      2.1230 ns   2.1537 ns    2.1537 ns
============================================  ==========  ===========  ==========

Two errors add up to the 37.4 ps of the lane's outputs at setup.

* The ideal ramp. Set by ``set_input_transition`` at the port, the ramp
  reaches the first clock buffers through the 0.11 pF clock net as the
  timer degrades it, and the first buffer read 0.2191 ns against 0.1896 ns
  behind the driving cell: 30.7 ps on every clock-to-output arc, and on
  every register's capture clock in the setup and hold arcs, where the
  data inputs' own ramps took part of it back.
* The pin capacitance. write_timing_model wrote each input's capacitance
  with the SDC's own 20 fF load on the port, which the wrapper (and a
  chip) counts again: 0.1487 pF at ``clk`` against 0.1287 pF, 6.8 ps on
  the driving cell.

``irq`` at the top is the one output with paths of different length (an OR
of status and enable bits): its shortest path at the fast corner is 31 ps
shorter than its longest, from which the clock-to-output table was written.
A second, parallel arc with the shortest path's delays was tried and had no
effect: the timer keeps one of two parallel arcs between the same pins.

3 Fix
=====

``flow/views/timing_model.tcl`` now:

* keeps the SDC's driving cells, so that each port's net inside is driven
  as in the netlist session;
* measures every setup, hold, clock-to-output and clock-tree-path arc
  again from the earliest arrival at the loads of the ports concerned, so
  that the driving cell's delay is not carried into any arc (the timer
  leaves a port's own arrival at the external delay and puts the driving
  cell's delay on the way to its loads);
* writes each input's capacitance without the SDC's load;
* writes the fast model's clock-to-output tables from each output's
  shortest path, since the fast corner is where a chip times hold, and the
  slow and typical models' from the longest.

The transitions files (``flow/views/port_slews.tcl``) are no longer needed
and were removed. The fault run of ``make views-accuracy-fault`` is now a
lane model written from the SDC without its driving cells, so that every
port is driven by an ideal step.

4 Result on the T14 views
=========================

The models were written again with the new script from T14's netlists and
SPEF, in sessions started by hand outside make with the same inputs that
the views step gives it, and timed against T14's netlist sessions. Functional mode is shown;
shift mode gives the same differences within 0.3 ps.

===========  ===========  ===  ==========  ==========  ==========  ==========
Level        Interface    Dir  Setup diff  Setup diff  Hold diff   Hold diff
                               before      after       before      after
===========  ===========  ===  ==========  ==========  ==========  ==========
fulnek       m_axi_*      in   -2.4        +0.0        -2.9        +0.5
fulnek       m_axi_*      out  -27.3       +0.6        +10.7       -0.6
fulnek       apb_*        in   +5.3        -1.2        -2.5        -3.6
fulnek       apb_*        out  -31.9       +1.4        +15.6       -1.4
fulnek       irq          out  -31.9       +1.3        +44.6       -1.4
fulnek       pic_done_*   in   -2.1        -0.1        -2.9        +0.4
fulnek       pic_done_*   out  -27.2       +0.6        +10.7       -0.6
fulnek_lane  slc_*        in   +7.0        -13.1       -10.4       +13.3
fulnek_lane  slc_*        out  -37.4       +14.8       +17.4       -12.2
fulnek_lane  in_*         in   +9.6        -12.3       -10.4       +13.3
fulnek_lane  in_*         out  -37.4       +14.8       +17.4       -12.2
fulnek_lane  out_*        in   +10.4       -13.3       -10.5       +13.4
fulnek_lane  out_*        out  -37.4       +14.7       +17.4       -12.2
fulnek_lane  rst_n        in   +6.6        -12.5       -8.9        +12.7
===========  ===========  ===  ==========  ==========  ==========  ==========

Differences are in ps, model minus netlist slack. The check passes on both
levels: every difference is within 20 ps, the top's within 3.6 ps and the
lane's within 14.8 ps. The fault model (no driving cells) was caught on 28
entries, the lane's outputs at +108 ps.

What remains at the lane is one shift of the clock: every input reads 12 to
13 ps less setup slack and every output 12 to 15 ps more, with the signs
reversed at hold. The model's ``clk`` pin is a lumped capacitance, where
the netlist has the 0.11 pF clock net with its resistance, and the driving
cell's delay into the two differs by that much. The top's clock ports drive
short nets, and its model has no such shift.

5 Effect on the build
=====================

The lane's models are the ones that the top is built and signed off with
(``make lane-models``). With the new script the lane's clock tree path arcs
read 28 ps less at the slow corner (1.324 / 1.724 ns against 1.352 /
1.752 ns, rising), its clock-to-output arcs 30 ps less, and its inputs
20 fF less. The top's tree balance and repair read these, so the top was
built again from a clean checkout with them in the closing run that follows
this change (runs/T16.rst).
