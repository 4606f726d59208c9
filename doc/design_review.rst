.. ==================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ==================================================================

==========================================
Fulnek-ED design review
==========================================

1 Findings on the plan
======================

Each finding below was shown on the plan with a failing case before design
work began, and the specification was corrected without easing any target.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A dense last slice of picture N is still decoding when picture N+1,
       with every codeblock skipped, finishes. Picture done signals N+1 first,
       and the freed descriptor entry lets a third picture in.
     - high
     - Picture done and descriptor release strictly in picture order, at most
       two pictures in flight (interface specification, section 3.2).
     - Top bench run ``+test=order`` on case ``order``.
   * - R2
     - 1080 = 33 x 32 + 24, so the last slice of a 1080-row picture has 1.5
       rows at level 4.
     - medium
     - Coded height a multiple of 16 (1080 coded as 1088), last slice 16 or 32
       rows, 4:2:2 only (specification, section 2.2).
     - Top bench run ``+test=tall`` on case ``tall`` (256x1088, 34 slices)
       and the long run ``+test=hd`` on case ``hd`` (1920x1088) at sign-off.
   * - R3
     - The 512x64 prefetch SRAM gives data 6.75 ns after its clock at the slow
       corner with derate, which leaves about 0.4 ns for wire after the
       placement margin, while lane 1's interface registers lie 1 to 1.9 mm
       away.
     - high
     - Every SRAM at both levels is captured within about 100 um with no logic
       in between, and the credit loops count the extra cycle (specification,
       section 5.4).
     - Top's placed run, path group from the SRAM clock pins at the slow
       corner against 0.86 ns, and the CI floorplan check on the capture flops'
       distance.
   * - R4
     - Lanes 0 and 1 emitting one coefficient per cycle each in skipped
       codeblocks need half a write and half a read per cycle of a
       single-port 256x64, with no slack, and a shared lane output then stalls
       the partner stream.
     - medium
     - All-zero words are flagged in flops and not written to the SRAM, and
       the lane has one output queue per stream.
     - Top bench run ``+test=mixed`` on case ``mixed`` and the throughput
       figure of ``+test=workload``.
   * - R5
     - With codeblocks coded one after another, the row store holds another
       row at a codeblock's left edge, so the left and above-left neighbours
       differ from the model's.
     - high
     - Raster order along whole band rows, each zero-skip flag decoded when
       the scan first enters its codeblock (specification, sections 2.4 and
       2.5).
     - Lane bench run ``+case=lane_edges`` and top bench run
       ``+test=mixed``.
   * - R6
     - A lane ``rst_n`` registered at the lane edge sits in the scan chains,
       so a 0 shifted through it clears the lane mid-shift and 16 of 17 chains
       unload zeros.
     - high
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan data ports
       are not registered at the lane edge, and the test-mode bypass is at the
       top's synchronizer.
     - Scan shift simulation through every chain with patterns that pass
       zeros and ``rst_n`` high.
   * - R7
     - ``presetn`` clears a descriptor after the clk side has taken its
       request, so the dispatcher takes an all-zero descriptor and reads from
       address 0. A wrapper reset on one side only gives a phantom
       picture-done interrupt.
     - high
     - Either reset clears both halves of every crossing wrapper (interface
       specification, section 5.5).
     - Top bench run ``+test=reset_sweep`` on case ``small``, each reset at
       its minimum length in every clk and pclk cycle of a descriptor push and
       of a picture-done transfer.
   * - R8
     - Chain 16 holds pclk registers but its ports were timed against clk, so
       they either fail the 8.62 ns crossing bound by 1.38 ns or go
       unconstrained, and ``scan_en`` reaches pclk flops.
     - medium
     - The clocks stay unrelated in ``shift``, no chain mixes clocks, chain
       16's ports are timed against pclk and ``scan_en`` has an input delay on
       both clocks.
     - ``signoff run --early`` in ``shift`` mode, and the scan shift
       simulation of chain 16 with pclk out of phase with clk.
   * - R9
     - Renormalization reads past the last byte while a stalled stream input
       holds the stream, so a one-byte slice never completes and picture done
       never comes.
     - medium
     - The slice command carries the byte count, and past it the stream input
       supplies zero pad bits without stalling (specification, section 2.3).
     - Top bench run ``+test=errors`` on case ``errors`` (a truncated slice
       and a 0-byte slice) and lane bench run ``+case=lane_short`` (slices of
       0, 1 and 2 bytes and a truncated slice).
   * - R10
     - A row-store read reaches the window about 3 cycles after its address
       and a write reaches the SRAM about 3 cycles after its decision, so in a
       skipped band under about 7 coefficients wide a read returns a stale
       word.
     - medium
     - Minimum luma width 256, so the narrowest band has 8 coefficients. The
       row store needs no forwarding: a position is read ahead only while
       fewer than 6 are undecoded, and a write has priority over a read, so
       every word is in the SRAM before the next row reads it for bands of 7
       or more. The last word of an odd-width row is written at the row end.
       The parent window forwards the pending write and merges later writes.
     - Lane bench runs ``+case=lane_narrow`` and ``+case=lane_odd``, and top
       bench run ``+test=mixed`` on case ``mixed``.
   * - R11
     - The two-cycle recurrence was budgeted as one 17.2 ns path, but each
       stage pays its own overheads and has about 6.4 ns of logic, while stage
       1 as first planned came to 6.54 ns before wire.
     - high
     - Stage 2 registers the next context index selected by the bin, and
       stage 1 recodes the range radix-4 Booth (nine rows, four compressor
       levels), about 5.1 ns (specification, section 4).
     - Lane's placed run with the decoder stage registers in their own path
       group, worst slack at least 0.86 ns at the slow corner, recorded every
       run.
   * - R12
     - The 30 um margin lay outside the core, so no clock buffer could stand
       within 1.47 mm of the southwest clock pin, and the eastward legs cannot
       use TopMetal1, which runs north-south.
     - medium
     - The margins are inside the top's core with rows, the vertical trunk is
       on TopMetal1 and the eastward legs and H-tree are on Metal5
       (specification, section 7.4).
     - CI floorplan check on the trunk buffers' legal placement, and flat
       timing after clock tree synthesis against the 5.1 ns and 0.7 ns
       budgets.

2 Findings on the specification
===============================

A second review of the specification and the interface specification gave
the cases below, listed with their outcome as the design now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - A reset of one domain clears, asynchronously, flops of a crossing
       wrapper that the other, running domain reads.
     - high
     - Fixed in the interface specification, section 5.5. The reset reaches
       the other half through a two-stage synchronizer and clears it
       synchronously, and the request path is one stage longer than that
       synchronizer.
     - Top bench run ``+test=reset_sweep``, each reset at its minimum length
       in every cycle of a transfer.
   * - S2
     - A luma width that is an odd multiple of 16 gives chroma a fractional
       band width (1936 gives a chroma level-4 width of 60.5).
     - medium
     - Fixed. The width is a multiple of 32, and any other width is a header
       error (specification, section 2.2).
     - Header-error picture of case ``errors`` and the model's tests.
   * - S3
     - After one reset alone, the descriptor queue and the pictures in flight
       disagree.
     - high
     - Fixed. ``rst_n`` empties the queue and raises LOST, and after
       ``presetn`` the core finishes its pictures without reporting them to
       pclk (interface specification, sections 5.3 and 5.4).
     - Top bench runs ``+test=core_reset`` (``rst_n`` alone) and
       ``+test=apb_reset`` (``presetn`` alone).
   * - S4
     - The port delays had no clock reference, although the clock tree is
       about 4.5 ns deep.
     - high
     - Handled. Port delays count from the mean clock arrival at the
       registers (``at_mean_arrival``), so the insertion delay is carried at
       every corner after the tree (specification, section 8.2).
     - Sign-off timing.
   * - S5
     - Parent read-ahead holds a word whose last significance bits are not yet
       decoded (1280x720, 16-row last slice, 40-wide Cb LL band).
     - high
     - Handled in the design. A later significance write is merged into a
       matching word already in the read-ahead window.
     - Top bench run ``+test=last_short`` on case ``last_short`` (1280x16,
       one 16-row last slice) and lane bench run ``+case=lane_parent``.

3 Findings on the lane floorplan change
=======================================

Flow runs L4 and L5 showed that the lane floorplan of the plan could not be
routed (specification, section 7.3). The changed floorplan, with the parent
store centred and its pins facing north, was reviewed as the plan was, on the
requirements and the specification alone. The findings are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The new outline of 994.08 x 1553.58 um gives 49.4% at the placed
       utilization of the older outline, against 53%.
     - high
     - Not adopted. The older outline read 56.0% after the clock tree's
       repair in flow run L4, so the outline follows the cell growth measured
       there (specification, section 9).
     - Lane utilization at the routed database, flow run L7.
   * - F2
     - The die and lane sizes of sections 7.1 and 9 still gave the older
       outline, whose 3.9 mm width no longer holds the lane row.
     - medium
     - Fixed. Both sections give the new outline and its derivation.
     - The floorplan check of the top (``make check-floorplan-top``).
   * - F3
     - Nothing held the parent store's capture flops near its pins. A capture
       flop placed 355 um or more from its pin exceeds the 0.064 pF limit of
       ``A_DOUT``.
     - medium
     - Fixed. The cells on the parent store's pins are fenced along its pin
       edge during global placement.
     - Flow run L7, capacitance in the lane's sign-off run.
   * - F4
     - The channel fence spanned the full width, so a row store's capture
       flop could sit 406 um along the channel from its pin.
     - medium
     - Fixed. Each SRAM has its own fence, within its width.
     - Flow run L7.
   * - F5
     - Section 5.4 still put every lane capture flop in the channel, 191 um
       from the parent store's pins.
     - low
     - Fixed in the specification, section 5.4.
     - None needed (text).
   * - F6
     - Halo and row store positions were not stated, and with side-by-side
       row stores the farthest channel link ran up to 525 um to its gap.
     - low
     - Fixed. A 10 um halo is stated, and the row stores sit in the south
       corners, each below its gap.
     - The lane floorplan check (``make check-floorplan``).

4 Findings of the closure work
==============================

The closure of the block went over the figures of lane run L9 and top run
T11 that missed a target or stood close to one. Each finding is given with
its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Lane setup fell from +0.634 ns after the tree to -1.822 ns at global
       routing before repair (L9). Nets from logic that the placer had drawn
       into the channel below the parent store are routed round its ends,
       since no track crosses it north to south.
     - high
     - Fixed. Soft blockages keep the channel for the SRAM interface cells
       during global placement, and placement repair runs twice.
     - Lane runs L10 to L13 (runs/L10.rst), stage margins of the closing
       run.
   * - C2
     - The fitted RC gave Metal2 half the capacitance of Metal3 and
       Metal5, which no cross-section of the stack gives, and only 70.8% of
       nets over 200 um agreed with extraction within 10%.
     - medium
     - The fit is bounded to the kit's values with one capacitance scale.
       Global and detailed routing agree in length (median ratio 1.045), so
       the remaining error is each net's coupling to its neighbours, which
       a per-layer table cannot follow. The 90% target stays open.
     - ``make rc-agreement`` on the closing run, signoff/pending.
   * - C3
     - The clk spread across the hierarchy was 0.672 ns against 0.7 ns
       (T11). The tree builder gives each gated net a tree as deep as its
       size needs, so the top's registers behind small clock gates arrived
       up to 0.68 ns before those behind large ones (run T12 after the tree).
     - high
     - Fixed at the top. Each clock gate whose registers arrive before
       those of the latest gate is delayed at its clock input, ahead of the
       tap balance. After the tree the spread went from 0.682 ns (T12) to
       0.414 ns (T13), and routed and flat from 0.701 to 0.454 ns.
       In the lane the tree builder's level balancing gave an identical
       tree (L12), and delay cells ahead of early leaves moved the latest
       leaves later in a trial on L11's tree, so neither was kept.
     - Top runs T12 and T13 (runs/T12.rst), ``make flat-clock`` on the
       closing run.
   * - C4
     - The top bench's runs took 54 s against 40 s, and its build 483 s,
       so CI took about 35 minutes.
     - medium
     - The build was cut to 74 s (runs/B1.rst) and the top's function job
       takes 8 threads in CI.
     - runs/B1.rst, CI.
   * - C5
     - Two clock-tree runs of the top from one placement differed, because
       a script sorted database handles. Two sets in scan stitching were
       built the same way.
     - medium
     - Fixed. Every such set is sorted by name.
     - Checksums of two builds of each level from one commit
       (runs/T14.rst).
   * - C6
     - In the closing run, one SRAM read data pin of the top
       (``g_packer[0]``, ``A_DOUT[63]``) drove 66.1 fF once extracted,
       against 64 fF. The repeater that placement repair put on the net
       stood 244 um from the pin, on a 64-bit bus whose coupling the layer
       RC does not follow.
     - high
     - Fixed in the top's flow. Every SRAM output net that leaves its pin
       by more than 60 um gets a buffer at the pin before placement repair.
     - Top run T15 on the closing run's lane (runs/T14.rst).
   * - C7
     - The timing models read every output 27 to 45 ps later than the
       netlist with SPEF (16 entries of ``make views-accuracy`` over
       20 ps on T14). They were written with an ideal ramp at each port in
       place of the driving cell, which reads the lane's first clock
       buffers 30 ps slow through its 0.11 pF clock net, and each input's
       capacitance held the SDC's own 20 fF load.
     - medium
     - Fixed in the views step. The models keep the driving cells and
       measure every arc from the ports' own arrivals, input capacitances
       leave out the SDC's load, and the fast model takes each output's
       shortest path (``irq``).
     - ``make views-accuracy`` and its fault run on T14's views
       (runs/V1.rst) and in the closing run (runs/T16.rst).

5 Findings of the release-1.0 review
====================================

The review of release 1.0 (commit ``f3b78e8``, closing run T16) found the
items below. Each is given with its fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only 68.0% of the lane's nets over 200 um agreed with extraction
       within 10% (T16), against 90%. Extracted capacitance per routed
       micron spreads from 0.106 to 0.190 fF/um with each net's coupling to
       its neighbours, which three per-layer tables could not follow.
     - medium
     - The estimate after global routing adds a coupling term to long
       nets, from the occupancy of through routes along each route segment,
       with values fitted on L9 and bounded by the extraction rules. The
       stage margin after global routing is judged on it. On L15 and T16,
       which the fit never saw, 84.8% and 82.2% of the long nets agree. The
       90% target stays open: the largest misses are pairs of long nets that
       detailed routing lays side by side, which global routing cannot show.
     - ``make rc-agreement`` at both levels and its fault run
       (runs/RC2.rst), closing run of release 1.1, signoff/pending.
   * - R2
     - The mutant check of closing run T16 left 8 survivors at the lane and
       6 at the top, and no record named them. At the top, a row-store read of lane 2 issued beside a
       pending row write (mutant 102) went unseen, because no top case had a
       chroma level-4 band of odd width (W / 32 odd).
     - medium
     - Top run ``odd`` added, a 288x160 picture whose fifth slice runs on
       stream 0 of lane 2, and it catches mutant 102. Of the others, 10
       change no value at any port by the arguments of runs/M1.rst, four
       of them backed by proofs (``make formal-mutants``). The last 3 only
       move a transfer by a cycle, which the specification leaves free at
       the ports, and are caught inside the design by two checks of the
       specification's unit rules: no packer writes an all-zero word (top
       108), and no stream reads a parent word again before its next slice
       start (lane 92, top 1).
     - Run ``odd``, ``make sim-top-internal`` and its fault run, the mutant
       checks of runs/M1.rst, the survivor table of the specification,
       section 10.2.
   * - R3
     - ``make ir-hierarchy`` took its power from the timer's default
       activity (100.5 mW a lane), although the bench's sustained workload
       is the activity for power.
     - medium
     - A window of 4,000 clk cycles of the workload run, with all eight
       streams busy, is dumped and read as SAIF by the power analysis of
       each lane and of the top, each on its own netlist. The drop is judged
       at that activity (0.417% on VSS on T16's databases), and the default
       activity's 1.408% is kept as a stated bound. The block's power is
       given as top plus four lanes (165.4 mW at the workload).
     - ``make ir-hierarchy`` and its two fault runs (runs/IR2.rst),
       doc/integration.rst section 9, closing run of release 1.1.
   * - R4
     - The views of T16 named commit ``f3b78e8e1891-modified``, because the
       run had written runs/signoff.csv and the pictures into its checkout
       before ``make views``.
     - medium
     - The pictures are written into the build, a recording sign-off run
       keeps its figures in the build and restores the committed file, the
       views are written right after the top's build, and a last step,
       ``make records``, copies the pictures and figures into runs/.
     - The views manifest of the release-1.1 closing run.
   * - R5
     - Flow comments named internal variants (``E2`` in
       flow/common/post_place.tcl, ``X2`` in flow/top/post_cts.tcl), and
       runs/T14.rst and runs/T16.rst gave checksums of the same lane files
       without naming their hash.
     - low
     - The comments name runs L11 and T12 of runs/runs.rst, and the records
       name SHA-1 and MD5.
     - The files at commit ``2b7adea``.

6 Findings of the release-1.1 review
====================================

The review of release 1.1 (commit ``18ff32a``, closing run T18) found the
items below. Each is given with its fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - The lane had no long-wire repair, and nothing in either flow sized
       the driver of a long net. 691 of the lane's 933 nets routed over
       200 um had a driver of drive strength 1 (T18). The net that missed
       the RC agreement by most, ``_03324_`` (970 um on Metal4 and Metal5,
       a ``sg13g2_nand2_1``), took 1.78 ns extracted against 1.41 ns
       estimated, on the lane's worst path.
     - medium
     - Technology defaults derived in doc/techsetup.rst, section 3.7:
       repeaters every 500 um at both levels, and no driver weaker than
       ``sg13g2_buf_4`` on a net that can route over 200 um (pin span at
       placement and after the tree, global route before detailed routing,
       routed length in the lane's ECO). The estimate gained a pin term,
       fitted on lane run L18 (runs/RC3.rst, section 4).
     - ``make long-nets`` and its fault run, ``make rc-agreement``
       (runs/RC3.rst), closing run of release 1.2.
   * - R7
     - 3,133 of the lane's 3,431 tie cells were ``sg13g2_tiehi`` (L17),
       3,002 of them one for each reset pin of a flop with no reset in the
       RTL: 22,738 um2 of a lane at 52.65% against 53%.
     - low
     - After global placement, reset pins are tied through shared ties of
       at most 8 pins within 60 um (the kit's fanout limit; half the span
       of a long net). The SRAMs' constant pins keep their own ties.
     - Lane runs L18 and the closing run of release 1.2 (runs/RC3.rst,
       section 3), CI's placed lane (``make check-floorplan``).

7 Findings of the release-1.2 review
====================================

The review of release 1.2 (commit ``0fe3a36``, closing run T21) found the
items below. Each is given with its fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - Neither level held a spare cell, so any change of function after
       hand-off would need a new set of every mask.
     - medium
     - Spare groups at both levels after global placement, on a grid with a
       group within 200 um of every point outside the macro bands; mix and
       reach derived in doc/techsetup.rst, section 3.8.
     - Runs L20 and T22 (runs/T22.rst), the closing run of release 1.3;
       the layout pictures outline every group.
   * - R9
     - No functional change had been carried through the ECO path: no
       patch, no ECO configuration, and ``frozen`` was not applicable at
       either level.
     - medium
     - ECO 1 (a write clears DONE_COUNT): patches in eco/eco1/, the patched
       RTL synthesised on its own, flow/eco/eco1.tcl on the base top's
       routed database, and signoff/fulnek_eco1.toml with a ``[frozen]``
       table and metal-only goals.
     - ``signoff run signoff/fulnek_eco1.toml`` in the closing run;
       ``make eco1-fault``, ``make eco1-plan-check`` and its fault run
       (runs/E1.rst).
   * - R10
     - A write to DONE_COUNT in the same pclk cycle as a counted completion
       had no stated outcome: the count could read 0 or 1 after it.
     - medium
     - The completion counts after the clear, so DONE_COUNT reads 1
       (doc/interface.rst, section 3.3).
     - The patched bench sweeps the clear from two pclk cycles before to two
       after a completion and fails unless every offset is met (run apb);
       ``make eco1-bench-fault``.
   * - R11
     - The top's routed setup fell from +0.603 ns (T18) to +0.482 ns (T21).
       Nine of its ten worst paths start at ``m_axi_awready``, behind a
       0.605 ns delay cell that the post-tree hold repair put on the port's
       own net for one short hold path.
     - low
     - The post-tree repair keeps input ports' own nets, so a hold delay goes
       on the branch that needs it (runs/P1.rst).
     - Top run T22 and the closing run of release 1.3.
   * - R12
     - The lane's drop bound at default activity rose from 1.408% to 2.386%
       on VSS, and its worst terminal had not been read.
     - low
     - None. The worst terminal sits on a VSS rail piece that the drop
       solver joins to one via stack only, where two cells' ground stubs
       meet across the rail; the grid there is complete (runs/P1.rst).
     - ``make ir-hierarchy`` in every closing run.

8 Findings on the plan of release 1.3
=====================================

The plan of release 1.3 (spare cells and ECO 1) was reviewed for faults at
limits, errors and mode changes before its work began. The findings and
their coverage are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - DONE_LAST (``done_tag``, ``done_status``) shares the gated clock of
       DONE_COUNT and reloads the crossing's held data on every gated edge.
       Opening the gate for the clearing write makes it unknown before the
       first picture, reloads an old picture after ``presetn`` alone, and
       samples changing data a cycle before a completion.
     - high
     - DONE_LAST loads only when a completion is counted: a hold
       multiplexer on each of its 11 flops, counted in the patch plan
       (runs/E1.rst).
     - The patched bench: the clear before any picture, ``presetn`` alone
       then the clear, and the clear swept across a completion, each
       checking DONE_LAST.
   * - R14
     - An x1 spare driving the clear decode's 17 loads, or 11 new selects
       on ``completion_valid``'s driver, routes well over 200 um, which the
       long-net rule forbids and a metal-only change cannot resize.
     - high
     - Each group holds two ``sg13g2_buf_4`` and x2 logic. ECO 1 drives the
       inverted clear and the completion through two spare buffers each,
       at most 8 loads apiece, and the reach is derived from the rule
       (doc/techsetup.rst, section 3.8).
     - ``make long-nets`` on the ECO top, which judges every net of its
       database over 200 um, new nets included, and ``make
       long-nets-fault-eco``.
   * - R15
     - A bound on ``nets_rerouted`` taken from the patch plan alone cannot
       hold: the router also moves neighbours and clock trunks, and the
       spares' tie nets lose pins.
     - medium
     - The bound is the touched nets plus the tie nets plus what the trial
       ECO's router moved besides them (run E1), stated with that reason in
       signoff/fulnek_eco1.toml.
     - The ``frozen`` and ``goals`` checks of ``fulnek_eco1`` in the closing
       run.
   * - R16
     - A spare input that moves from its tie stub to a long net can break
       the antenna rule, and the flow's answer, ``repair_antennas``, inserts
       diodes, which breaks ``[frozen] base_layers``.
     - medium
     - Two antenna diodes in each spare group; ECO 1 connects them in metal
       and inserts no cell.
     - The ``antenna`` and ``frozen`` checks of ``fulnek_eco1``; ``make
       eco1-fault`` (run ``extra_cell``).
   * - R17
     - A base-flow change after the spare commit gives the rebuilt base new
       placement and net names, so the ECO's spare choice, bound and timing
       no longer describe it.
     - medium
     - The review fixes of section 7 landed before the spares, and the spare
       commit is the last base-flow commit. The spares that ECO 1 uses are
       committed as eco/eco1/spares.txt.
     - ``make eco1-plan-check`` in the closing run, which builds the base
       and the ECO from one commit, and its fault run.

9 Findings of the release-1.3 review
====================================

The review of release 1.3 (commit ``7ef0a53``, closing run T23) found the
items below. Release 1.4 lays the top out again from RTL that carries both
ECO 1 and the fix of R18, so ECO 1's scripts and checks of section 8 run at
commit ``7ef0a53`` and no longer in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A write slave that asserts ``m_axi_awready`` only in a cycle in which
       ``m_axi_wvalid`` is 1, which AXI4 allows (ARM IHI 0022, section
       A3.3.1), hangs the block on its first burst: ``m_axi_awvalid`` stays
       1 and ``m_axi_wvalid`` stays 0, because the write data channel waited
       for an accepted address.
     - high
     - ``m_axi_wvalid`` is the write data FIFO's non-empty flag. A beat
       enters the FIFO only after its burst's address has been issued, so
       the beats keep the order of the addresses (interface, section 4.2).
       The read master has no VALID that waits for a READY of its own
       transfer.
     - Top bench run ``data_first`` (write slave with AWREADY equal to
       WVALID, write watchdog of 2,000 cycles) and ``make
       sim-top-awready-fault``, which fails that run on the old gating.
   * - R19
     - The RC agreement judged each long net's stage delay, the driver's
       worst arc plus the wire delay. The driver's arc is nearly equal in
       both analyses, so an estimate with 1.5 times the long nets' wire and
       via resistance still kept 95.8% of them within 10%.
     - high
     - ``rc_agreement.py`` judges the net delay, from the driver's output
       pin to the latest load pin (specification, section 8.5). Judged so,
       the agreement is missed at both levels and stands in
       signoff/pending with its cause (runs/RC4.rst).
     - ``make rc-agreement`` at the lane and the top in the closing run,
       and ``make rc-agreement-fault-resistance``.
