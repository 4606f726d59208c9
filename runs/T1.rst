.. ==================================================================
.. T1.rst
.. Top run T1: lane views written from an ideal clock
.. ==================================================================

=========================================
T1: lane views from an ideal clock
=========================================

1 Observation
=============

The first placed top (lane views from L1) read 4.7 ns of hold violation and
a setup miss on the lane's reset pin:

.. code-block:: text

   place slow setup WNS   -0.392 TNS     -1.319  hold WNS   -4.286
   place fast setup WNS    1.865 TNS      0.000  hold WNS   -4.705

   0.000    0.000 ^ u_lane2/clk (fulnek_lane)
  -4.691   -4.691 ^ u_lane2/out_valid (fulnek_lane)

   8.360 ^ u_lane2/clk (fulnek_lane)
  -4.919    3.441   macro clock tree delay
  -2.577    0.863   library setup time

2 Diagnosis
===========

The lane's views hold its clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (2.3 ns fast and 4.9 ns slow on the
unbuffered clock net of the placed lane). The top takes that delay off an
ideal clock again. The data arcs had been written with the lane's clock
ideal, so they did not include the tree, and every arc came out short by
the tree's delay at the top.

3 Fix
=====

``flow/lane/write_views.tcl`` sets the lane's clock propagated before
``write_timing_model``. It also writes each corner in a session of its own
and names each library after its corner, since two libraries of one name
were read as one (STA-1140).

4 Result
========

The table compares the placed top before and after the fix (T2, same
netlist and floorplan).

===========================  ==========  ==========
Figure                       T1          T2
===========================  ==========  ==========
Setup WNS, slow (ns)         -0.392      +0.889
Setup TNS, slow (ns)         -1.319      0.000
Setup WNS, fast (ns)         +1.865      +3.150
Hold WNS, fast (ns)          -4.705      -2.262
===========================  ==========  ==========

Hold at the lane outputs still reads -2.2 ns. Both levels have ideal clocks
and the lane's tree is not built, so that figure is not a hold result. It
must be judged after clock tree synthesis at both levels, from views of the
lane with its tree.
