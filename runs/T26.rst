.. ==================================================================
.. T26.rst
.. Closing run of release 1.5
.. ==================================================================

==========================================
Run T26: closing run of release 1.5
==========================================

1 Run
=====

T26 is ``make signoff SIGNOFF_RECORD=--record`` of commit ``0a5884f`` in a
clean clone, with an empty build folder, on 15 cores. It built the lane
(L24) and the top (T26) to GDS, wrote the hand-off views from the top, ran
the sign-off command at ``fulnek_lane`` and ``fulnek`` and every own check
with its fault runs. The run began at 05:22 UTC and ended at 09:27 UTC
after 14,694 s, with the summary line ``signoff: FAIL, rc-agreement``. For its first two
hours a rebuild of commit ``c7c5174`` ran beside it at a lower priority
(section 4), and CI ran beside its last hour, so its step times are longer
than T25's.

A first start of commit ``9de4bb9`` stopped in the lane's global route,
because ORFS does not pass ``MACRO_PLACE_HALO`` to that stage, and was
ended. Commit ``0a5884f`` passes the halo as ``FULNEK_MACRO_HALO``.

The change from release 1.4 is in the global-route hooks of both levels:
an ``sg13g2_antennanp`` beside every SRAM input that logic drives
(``flow/common/sram_diodes.tcl``), and the new check ``make antenna-gds``
with its fault run. The lane is L23 up to its clock tree: its stage
margins after placement and the tree are L23's to the picosecond. The top
is built on L24's abstract and timing views, so it differs from T25 from
placement on.

The routed ``sg13g2_antennanp`` counts are given below, spares and the
router's own repair included in the last row.

========================  ============  ===========  ============  ===========
Diodes                    Lane L23      Lane L24     Top T25       Top T26
========================  ============  ===========  ============  ===========
At SRAM inputs            0             167          0             306
At the lane edges         n/a           n/a          571           571
All                       80            251          713           1,012
========================  ============  ===========  ============  ===========

2 Sign-off command
==================

Each configuration ran every check of the sign-off command, with
``--record``. The verdicts are given below.

=================  ================================================  ======
Configuration      Verdict                                           Time
=================  ================================================  ======
``fulnek_lane``    SIGNOFF PASS, 29 passed (record not applicable)   2976 s
``fulnek``         SIGNOFF PASS, 30 passed (record not applicable)   4946 s
=================  ================================================  ======

Coverage is 98.8% of lines and 98.1% of branches in the lane, and 99.3% and
98.5% at the top. The mutant checks caught 26 of 30 and 16 of 20 control
mutants in the lane and 28 of 30 and 17 of 20 at the top, with the
survivors of runs/M1.rst. The top bench's twelve runs took 80 s together
(the command's note: over 40 s), with the own checks, the antenna deck and
CI running beside them.

3 Own checks
============

The summary of the run, with each step's time in seconds:

.. code-block:: text

   PASS   4352 s  lane-final
   PASS   4926 s  top-final
   PASS    300 s  views
   PASS    131 s  views-accuracy
   PASS     38 s  views-accuracy-fault
   PASS   2976 s  signoff-lane
   PASS    629 s  antenna-gds-lane
   PASS   4946 s  signoff-top
   FAIL    159 s  rc-agreement
   PASS     81 s  rc-agreement-fault
   PASS    107 s  rc-agreement-fault-resistance
   PASS     27 s  long-nets
   PASS     11 s  long-nets-fault
   PASS     89 s  flat-timing
   PASS     79 s  flat-clock
   PASS      3 s  floorplan-routed
   PASS    378 s  ir-hierarchy
   PASS    392 s  scan-sim
   PASS     82 s  xcheck
   PASS    233 s  sim-top-long
   PASS    252 s  sim-top-internal
   PASS      0 s  stage-margins
   PASS    373 s  formal-mutants
   PASS     66 s  flat-timing-fault
   PASS     81 s  flat-clock-fault
   PASS      4 s  floorplan-routed-fault
   PASS    293 s  ir-hierarchy-fault
   PASS     74 s  scan-sim-fault
   PASS     69 s  xcheck-fault
   PASS    176 s  sim-top-internal-fault
   PASS    149 s  sim-top-awready-fault
   PASS      0 s  stage-margins-fault
   PASS   1347 s  antenna-gds-top
   PASS      5 s  antenna-gds-fault
   PASS      0 s  records

The antenna check passes on both levels' merged GDS:

.. code-block:: text

   ANTENNA lane deck: 31 rules read, 0 items on 0 gates, 0 nets
   ANTENNA lane no gate over the limit PASS
   ANTENNA top deck: 31 rules read, 0 items on 0 gates, 0 nets
   ANTENNA top no gate over the limit PASS

Its fault run names the bare inverter and the one whose driver only Metal3
joins, and not the one with a diode:

.. code-block:: text

   ANTENNA fault Ant.b 2 gates, first at standard cells at (40.72, 0.96): cumulative ratio 827.7 from Metal2 on, limit 200 MISS
   ANTENNA fault Ant.b 2 gates, first at standard cells at (0.71, 0.96): cumulative ratio 827.6 from Metal2 on, limit 200 MISS
   ANTENNA fault 2 nets over the limit, worst ratio 827.7 MISS

The RC agreement misses at both levels on net delay, as in T25, while the
setup WNS agrees:

.. code-block:: text

   RC AGREEMENT lane PASS setup WNS: estimated +0.859 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.950 ns (TNS 0.000) on 6_final.odb, difference -0.091 ns, limit 0.26 ns
   RC AGREEMENT lane FAIL net delay: 252 of 1022 nets longer than 200 um within 10% (24.7%), limit 90%
   RC AGREEMENT top PASS setup WNS: estimated +0.698 ns (TNS 0.000) on 5_1_grt.odb, extracted +0.613 ns (TNS 0.000) on 6_final.odb, difference +0.085 ns, limit 0.26 ns
   RC AGREEMENT top FAIL net delay: 665 of 3585 nets longer than 200 um within 10% (18.5%), limit 90%

The long-net driver rule passes at both levels in this layout:

.. code-block:: text

   LONG NET DRIVERS lane PASS: 0 of 1024 nets routed over 200 um driven by a cell of drive strength 1 or less
   LONG NET DRIVERS top PASS: 0 of 3585 nets routed over 200 um driven by a cell of drive strength 1 or less

The top still has no pass on routed length, such as the lane's routed ECO,
so a net that legalization stretches after the rule's last pass (net8189
in T25) can miss it again in another layout.

4 The check on release 1.4
==========================

Commit ``c7c5174`` (release 1.4's layout, with documents changed since)
was rebuilt from a clean clone through ``make lane-final top-final``. Its
lane's final DEF equals L23's (SHA-1 ``562314e1``) and its top's equals
T25's (SHA-1 ``ece2bc58``). ``make antenna-gds-lane`` and
``make antenna-gds-top`` of commit ``0a5884f``, pointed at those results,
gave the following (lane 655 s and top 1267 s, 4 threads at a lower
priority):

.. code-block:: text

   ANTENNA lane deck: 31 rules read, 0 items on 0 gates, 0 nets
   ANTENNA lane no gate over the limit PASS
   ANTENNA top deck: 31 rules read, 16 items on 4 gates, 2 nets
   ANTENNA top Ant.b 2 gates, first at g_packer\[1\].u_packer.u_sram.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) at (397.34, 39.17) inside it: cumulative ratio 218.6 from Metal4 on, limit 200 MISS
   ANTENNA top Ant.b 2 gates, first at g_packer\[1\].u_packer.u_sram.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) at (374.39, 39.17) inside it: cumulative ratio 203.4 from Metal4 on, limit 200 MISS
   ANTENNA top 2 nets over the limit, worst ratio 218.6 MISS

Both nets are inputs of packer 1's SRAM. The check names gates, and these
gates lie inside the SRAM, 39 um from its south edge, among its address
inputs: ``A_ADDR[5]`` and ``A_ADDR[4]`` stand at x 397.62 and 398.64 um
on that edge, and ``A_ADDR[6]`` at 376.20 um. Which pin each net enters
by was not traced.

5 Figures against release 1.4
=============================

=============================================  ====================  ====================
Figure                                         T25 (1.4)             T26 (1.5)
=============================================  ====================  ====================
Lane stage margins, place / tree / GRT (ns)    +0.949/+0.898/+0.859  +0.949/+0.898/+0.859
Top stage margins, place / tree / GRT (ns)     +1.081/+0.762/+0.763  +1.073/+0.674/+0.616
Lane routed setup / hold (ns)                  +0.864 / +0.052       +0.879 / +0.048
Top routed setup / hold (ns)                   +0.725 / +0.029       +0.613 / +0.040
Flat func setup / hold (ns)                    +0.679 / +0.029       +0.581 / +0.040
Flat shift setup / hold (ns)                   +3.023 / +0.029       +2.912 / +0.040
clk insertion / spread (ns)                    4.148 / 0.484         4.121 / 0.497
pclk insertion / spread (ns)                   1.151 / 0.156         1.167 / 0.175
Lane utilization                               52.88%                52.94%
Channels between lanes / to the strip (um)     29.76 / 11.34         29.76 / 11.34
IR drop at the workload, VSS (shared)          0.506%                0.506%
IR bound at default activity, VSS              1.508%                1.508%
Block power at the workload                    168.2 mW              168.0 mW
RC agreement, setup WNS apart, lane / top      0.108 / 0.119 ns      0.091 / 0.085 ns
RC agreement, long nets, lane / top            22.7% / 21.1%         24.7% / 18.5%
Long nets on an x1 driver, lane / top          0 / 1                 0 / 0
Timing models, top / lane (ps)                 4.6 / 15.0            8.2 / 15.1
Antenna nets over the limit on the GDS,        0 / 2 (rebuild of     0 / 0
lane / top (``make antenna-gds``)              ``c7c5174``)
Lane cells, placed                             27,250                27,420
Top cells, logic / placed                      15,031 / 27,238       15,031 / 27,521
=============================================  ====================  ====================

The flat figures, clock, floorplan, IR, antenna and model figures come
from the own checks; the routed figures from the sign-off command.

6 Release runs
==============

The ``--release`` runs on the same build, each with its own ``--out``,
began at 09:27 UTC, after the run's records, and ran side by side with CI
beside them. Their record checks compare with runs/signoff.csv as this run
recorded it.

=================  ===============================  ======
Configuration      Verdict                          Time
=================  ===============================  ======
``fulnek_lane``    SIGNOFF PASS, 30 passed          1980 s
``fulnek``         SIGNOFF PASS, 31 passed          2565 s
=================  ===============================  ======

7 Not done or open
==================

The RC agreement on net delay misses at both levels, so the design is not
signed off by this run; it stands in signoff/pending with its figures and
causes. The top bench's run time (80 s here, against the
sign-off command's aim of 40 s, which is not a target of the
specification) stands there too. The sign-off command's antenna check stands in
signoff/pending as a 'tool:' row, since it does not see inside the lanes
and SRAMs, and ``make antenna-gds`` stands in for it. ``make
flat-clock-corners`` was not run, so the typical and fast clock figures of
doc/integration.rst stay T21's.

Weaknesses seen in this work, left as they are:

* An earlier reading of the same GDS with the same change to the kit's
  deck gave 221 on Metal4 for the net of ``A_ADDR[4]``; this check reads
  218.6 and 203.4 for the two nets that it finds on the same SRAM. The difference was not explained. Both readings
  are over the limit of 200.
* ``antenna_report.py`` groups the gates of one net by their equal ratios
  within one block. Two nets with equal ratios in one block would be
  counted as one; the verdict, which fails on any item, does not depend on
  the grouping.
* SRAM inputs tied to a constant get no diode and rest on their own tie
  cell beside the pin. The check found none of them over the limit in
  T26, but a later layout that moved a tie away from its pin would be
  caught by the check, not prevented by the flow.
* ``flow/common/sram_diodes.tcl`` is a block hook beside the technology
  set-up, not part of ``flow/techsetup``, so a next block that takes only
  the set-up must copy it with the global-route hooks (doc/techsetup.rst,
  section 3.9).
