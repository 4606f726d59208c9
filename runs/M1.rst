.. ==================================================================
.. M1.rst
.. Mutant survivors of closing run T16
.. ==================================================================

==========================================
M1: mutant survivors of closing run T16
==========================================

1 Survivors and outcome
=======================

The sign-off command's mutant check passed at both levels in closing run T16,
but left survivors. The lane (configuration ``signoff/fulnek_lane.toml``)
caught 26 of 30 mutants of its ``all`` draw and 16 of 20 of its ``control``
draw, and the top caught 28 of 30 and 16 of 20.

Every survivor was simulated again with the command's own mutated netlist
against the benches of this commit. The lane survivors ran on the twelve lane
runs and on further lane runs at every luma width from 256 to 2048 with dense
parent bands, with stalls, holds, resets and paired starts. The top survivors
ran on the top runs ``workload``, ``mixed``, ``odd`` and ``last_short``. Top
mutants 1, 31 and 102, whose lines are in the lane's RTL, were also applied
by hand to both streams of a lane in a copy of the RTL and run on the lane
bench. A print added there showed that no parent read ever found its grant
refused. No survivor changed a coefficient or a written word except top
mutant 102, which the lane bench also catches on case ``lane_odd``.

The outcome of each survivor is given below. The numbers are those of the
command's draw, which depends only on the RTL, so they are the same in the
runs of section 6.

=====  ===  =======  ===================================================  ================================
Level  No.  Draw     Mutant                                               Outcome
=====  ===  =======  ===================================================  ================================
Lane   16   all      neighbour.sv:247, stream 0, ``stage2_parent_tag``    equivalent, section 3.2
                     bit 2 stuck at 0
Lane   25   all      neighbour.sv:478, stream 1, ``~window_load``         equivalent, section 3.3
                     stuck at 1 in ``window_copy``
Lane   29   all      stream_input.sv:130, stream 1, ``qindex_luma``       equivalent, proof, section 3.4
                     never reset
Lane   31   all      multiplier.sv:43, ``digit_one[8]`` stuck at 1        equivalent, proof, section 3.5
Lane   90   control  debinarizer.sv:363, stream 0, ``left_clip``          equivalent, proof, section 3.6
                     loaded with the tick condition stuck at 0
Lane   92   control  neighbour.sv:141, stream 1, tag compare of           caught inside, section 5
                     ``need_parent`` stuck at 1
Lane   97   control  neighbour.sv:555, stream 0, FIFO entry 0             equivalent, section 3.7
                     shifted on every retire
Lane   100  control  neighbour.sv:149, stream 0, ``active`` stuck at 1    equivalent, section 3.8
Top    1    all      neighbour.sv:141, lane 2 stream 1,                   caught inside, section 5
                     ``need_parent`` stuck at 1
Top    31   all      neighbour.sv:147, lane 0 stream 0, issue without     equivalent, section 3.9
                     the parent read grant
Top    92   control  neighbour.sv:503, lane 3 stream 1,                   equivalent, section 3.4
                     ``window_live`` never reset
Top    97   control  stream_input.sv:94, lane 1 stream 0, input entry 7   equivalent, proof, section 3.7
                     loaded on every pop
Top    102  control  neighbour.sv:142, lane 2 stream 0, ``~need_row``     caught by run ``odd``, section 4
                     inverted in ``row_free``
Top    108  control  packer.sv:150, packer 0, ``asm_zero[3]`` stuck at 0  caught inside, section 5
=====  ===  =======  ===================================================  ================================

Equivalent means that no input sequence from reset that keeps to the
interface specification (a slice command only to an idle stream, input words
only against credits) makes any port of the lane or the top differ in any
cycle. The stream-input part of section 3.4, the multiplier product of
section 3.5, the left clip of section 3.6 and the stream-input entry 7 of
section 3.7 are proved, each under premises that are argued. Every other
equivalence is an argument, backed by the simulations above, and not a proof.

The command's own proof starts from all zeros, which is not the reset state,
with every input free and the SRAMs cut out. It gave a difference for lane
mutants 92 (frame 4) and 100 (frame 2) and ran out of effort on the others.
Neither of those differences can occur after a reset with the real SRAMs. All
zeros leaves the debinarization in its initialization step instead of
``STEP_END``, so with mutant 100's positions a stream decodes without a slice
command, and a cut-out SRAM may return another word when mutant 92 reads the
same parent word again.

2 Cause
=======

Most survivors sit in the neighbour store, whose read-ahead, row-store write
and parent-window logic has terms that a position of the specified geometry
never needs. The command's proof starts from zeros with every input free, so
it cannot use the geometry of the format or the interface's rules and leaves
these as survivors after its time limit.

One survivor was a gap in the top bench. A row of odd width in a chroma
level-4 band ends on the low half of a row-store word, which is written when
the row ends, and the first position of the next row reads that store in the
same cycle. The lane bench covers it with case ``lane_odd``, but no top case
had a width with W / 32 odd, so a row-store read issued beside the pending
write (mutant 102) was not seen at the top.

3 Equivalence arguments
=======================

3.1 Terms
---------

A stream's parent-significance bits of one component are written in decode
order from bit 0 (bands 0 to 9), 64 to a word of the parent store, and a
word's address is its tag. Let S be the number of coefficients of one level-4
band, (Wc / 16) x (R / 16), between 8 and 256. Bands 0 to 3 take bits 0 to
4S - 1, bands 4 to 6 take 4S bits each and bands 7 to 9 take 16S bits each,
so writing ends with band 9 at bit 64S, the end of a word. The word being
written is the live word (``write_tag``), and the word written last is the
pending word (``pending_tag``, one less than ``write_tag``), whose SRAM write
is granted in the cycle after its last bit because writes go first in the
parent store.

A stream generates at most six positions ahead of the oldest one not yet
retired (``LEAD_LIMIT``). Once its first band-0 positions are out it runs at
that limit, so a position is issued in the cycle after a retire, which is
the cycle after the stream's own tick. The two streams tick in alternate
cycles, so their issues, and the window loads two cycles after them, fall in
alternate cycles too. An issue moves by one cycle only when its position
needs the row store while the stream's own row write is pending (section
3.9).

3.2 Lane 16, parent tag bit 2
-----------------------------

``stage2_parent_tag`` is used only in a cycle with ``window_load``: as the
new ``window_tag``, and in its compares with ``write_tag`` and
``pending_tag``, which choose the live word, the pending word or the SRAM
capture as the window's source. A load reads the live or the pending word
only where written and read bits lie less than 128 apart. In bands 1 to 3
the distance is a multiple of S and the read bit lies in band 0 (tags 0 to
3). In bands 4 to 6 it is at least 3S - 6, so S is at most 44 and the read
bit lies below 4S (tags 0 to 2). In bands 7 to 9 it is at least 12S - 6,
so S is 8 or 9 and the read bit lies below 16S (tags 0 to 2). In bands 10
to 12 writing has stopped at bit 64S, and the pending word is the last of
band 9, tag S - 1, written to the SRAM at least 32S positions before band 12
reads it.

So a load whose tag has bit 2 set either reads neither the live nor the
pending word, or reads the pending word in bands 10 to 12, whose SRAM copy
the capture register then holds. The mutated tag is 4 less than the read
tag, never ahead of the written word, so it matches neither ``write_tag``
nor ``pending_tag``. The window gets the same word in both cases,
``window_live`` stays 0, and ``window_tag`` is read only while
``window_live`` is 1.

3.3 Lane 25, window copy during a load
--------------------------------------

The mutant differs only in a cycle with ``window_load``, ``window_live``,
``flush`` and ``window_tag == write_tag``, and a loaded tag other than
``write_tag``. ``flush`` comes with a retire, in the stream's tick, and a
load at the lead limit comes three cycles after a retire, between two ticks.
The delayed issues of section 3.9 need no new parent word, so they load
nothing. Load and flush therefore never meet, and the window and its flags
follow the same values.

3.4 Lane 29 and top 92, registers without reset
-----------------------------------------------

``qindex_luma`` of a stream is read only by the dequantizer for a coefficient
that the stream retires, and a stream retires only after a slice command,
whose start cycle sets ``qindex_luma`` to 0 before the slice header can load
it. ``window_live`` is read only for a position that is generated, which
needs ``active``, and through ``window_copy``, which needs a retire. Both
need a slice command after the reset, and its start cycle clears
``window_live``. Neither value is read between the reset and that command.

``make formal-mutants`` proves the stream-input part of lane mutant 29 by
k-induction, with the premises of section 3.7. Every output and register of
the stream input is equal in every cycle, and ``qindex_luma`` is equal from
the first slice command after each reset. That the dequantizer reads the
index only for a retired coefficient is the argument above. The fault run,
which asks for the index before the first command, fails at step 1.

3.5 Lane 31, multiplier digit 8
-------------------------------

``digit_one[8]`` is bit 15 of the range. ``make formal-mutants`` proves by
SAT that the product (sum and carry) with the digit forced to 1 equals the
real one whenever range bit 15 is 1 or the probability is 0, and its fault
run shows that the two differ without that condition.

The probability read is 0 unless the stream in stage 1 has a context index,
which the debinarization gives only for a bin that goes, after the stream's
initialization step. That step loads a range of 0xFFFF with a zero context.
Every later range is renormalized to 0x8000 or more (specification, section
2.7), because t and range - t are at least 15 for a probability between 31
and 65505, the range of every context after its slice start. A stream that
has not started since reset has a range of 0 and a probability of 0. This
reachability part is an argument.

3.6 Lane 90, left neighbour clip
--------------------------------

The mutant also loads stream 0's ``left_clip`` in the cycle between its
ticks. Stream 0's ``result_bin`` is 0 in that cycle, so ``complete`` is 1
there only for a sign step or a skipped zero that went at the last tick.
The value loaded is the clip of that same step, from registers that change
only at a tick, and at the next tick ``complete`` is still 1 and the
original loads the same value. In between, ``left_clip`` is not read,
because at the tick ``left_clip_now`` takes ``completed_clip``. Only a start
in that tick could skip the second load, and a slice command goes only to an
idle stream, whose ``inflight_go`` is 0.

``make formal-mutants`` proves this by k-induction on the debinarization
alone, with its mutated copy beside it. Under three premises every output
and every state register but ``left_clip`` are equal in every cycle, and
``left_clip`` differs only in a tick that loads the mutant's value. The
premises are that stream 0 ticks in every other cycle from reset, that its
bin is 0 outside its tick (``result_bin`` is registered with the phase of
stage 2), and that a start comes only while ``inflight_go`` is 0. The
position, ready and queue inputs are free. The last premise is the argument
above, and the fault run, which drops the second premise, fails at step 17.

3.7 Lane 97 and top 97, FIFO entries that are empty
---------------------------------------------------

In the position FIFO the mutant clocks entry 0 on every retire. With one
entry left, the retire empties the FIFO, and a push in the same cycle loads
entry 0 with the pushed position in both versions, so only an empty entry
changes. Every reader of ``head[0]`` (retire, ``flag_write``, parent and row
writes, the dequantizer's band and component, and the debinarization's
current position) acts only for a valid oldest position.

In the stream input the mutant loads entry 7 on every pop. Entry 7 holds a
word only at a count of 8, where entry 6 takes its old content at the same
edge in both versions, and after that pop it is empty unless a word arrives
in the same cycle, which the original then writes with the same data.
Entry 7 is read only by entry 6 at a count of 8, and the credits keep the
count at 8 or less.

``make formal-mutants`` proves the stream-input part by k-induction on the
stream input alone, with its mutated copy beside it and the clock gates'
latches kept (multiclock). From one start state, every output and register,
entries 0 to 6 and the gates' latches are equal in every cycle, and entry 7
is equal whenever the count is 8. The premises are that a word arrives only
when the count is below 8 or a word leaves in the same cycle, that no word
leaves an empty FIFO, and that at most 12 bits are consumed at a time
(specification, section 2.7). The first two are the credit and bit-ready
rules of the lane, which are argued. The fault run, which asks for entry 7
at every count, fails at step 5. The position FIFO part is an argument.

3.8 Lane 100, scan position always active
-----------------------------------------

After the last position of a slice, and after a reset before the first
command, the mutant keeps issuing the same position until the lead limit
stops it. Those positions wait behind the last one, or in an empty stream.
The debinarization takes no step past a position marked last and none in an
idle stream, so none is retired, and they read only the stream's own row
store (band 12 keeps its parent tag, band 0 has no parent). The next start
clears the lead, the read pipeline and the FIFO count.

3.9 Top 31, issue without the parent read grant
-----------------------------------------------

The mutant differs only if an issue that needs a new parent word finds the
grant refused, which takes a parent write of either stream, or a read of the
other stream, in the same cycle. At the lead limit a stream issues in the
cycle after its own tick, so the other stream's writes (the cycle after its
tick) and issues fall in the other cycles. The stream's own write comes in
the cycle after the retire that ended a word, at bit 64k - 1, and the
position issued then is six further, at bit 64k + 5. A new parent word is
needed at bits that are even in bands 4 to 9 (even widths, a new parent bit
at even columns and at row starts), at 64k + bS in bands 1 to 3, which is 5
modulo 64 only for S odd and above 64, beyond W = 2048, and never at the
sixth position of band 10.

An issue moves by one cycle when its position needs the row store (row 1 or
later, even column) and the stream's own row write is pending. The retired
position six earlier then closed a pair at an odd column, which happens
only at a row end of odd width, in chroma bands 1 to 3 with Wc / 16 odd.
The moved position is at column x of 0, 2 or 4 in row 1, and its band-0
parent bit Wc / 16 + x follows the previous position's in the same word,
because Wc / 16 + x is odd and so not a multiple of 64. It needs no parent
read. The grant is therefore never refused, as in every simulated run.

3.10 Lane 92 and top 1, parent reads repeated
---------------------------------------------

With ``need_parent`` forced, the stream reads the parent store and reloads
the window for every position (in top 1 also in band 0, whose parent bit is
masked by ``band != 0``). Every reload selects the same word that the window
already holds, from the live word, the pending word or the SRAM, so no value
changes. The extra reads meet the stream's own parent writes, and such an
issue waits one cycle. The lane bench with both streams of a lane changed
this way decoded every run with the same coefficients, and each run without
resets took 0 to 10 more cycles. Top mutant 1 itself left the cycle counts
of the top runs ``workload``, ``mixed``, ``odd`` and ``last_short``
unchanged. The specification fixes no cycle of a transfer, so no check at
the ports tells these mutants apart. The parent-read check of section 5
catches both inside the design.

3.11 Top 108, packer zero flag
------------------------------

With ``asm_zero[3]`` at 0, packer 0 never flags an all-zero word of lane 1
stream 1 and writes it to the write-combining SRAM, from which the write
master reads it back as zeros. Every written word and every burst address is
the same. Each extra SRAM write takes the port before a write-master read,
which can move a write beat by a cycle. In the top bench the workload run
took 229,633 clk cycles instead of 229,630 and gave 3905 bins per 1000
cycles instead of 3906, and run ``mixed`` took 5 cycles more, with every
word and completion checked. Burst order and timing are free in the
interface specification (section 4.2), so this mutant is performance only
at the ports. The zero-write check of section 5 catches it inside the
design.

4 Run odd
=========

Case ``odd`` is one 288x160 picture of five 32-row slices. The dispatcher
hands each slice to the lowest free stream, so the fifth slice runs on
stream 0 of lane 2 while the first four keep lanes 0 and 1 busy. The chroma
level-4 bands are 9 wide and 2 rows high, with small magnitudes in every LL
and level-4 band, so a wrong above neighbour at the start of row 1 changes
the context. All other bands are zero, which keeps the run to 39,633 clk
cycles. With mutant 102 on, the run reported the lines below.

.. code-block:: text

   BENCH FAIL: picture tag 155 slice 4 word 2306 (0x01028810): written 1 times,
               0x0003000000000003, expected 0x0000000500000003
   BENCH FAIL: picture tag 155: 34 of 23040 output words wrong or not written once
   BENCH FAIL: run odd, 7 errors

The case is written by ``make cases`` and held to its geometry by the model
test ``test_odd_case_reaches_lane_2_with_odd_chroma_level4_rows``.

5 Checks inside the design
==========================

The three mutants of sections 3.10 and 3.11 change no value at a port, but
each breaks a rule that the specification states for a unit. The unit table
(doc/plan.rst, section 3.1) has the output packer flag all-zero words in
flops instead of writing them to its SRAM. Section 5.3 of the specification
has a stream read a parent word into its window once, and read the parent
store again only for another word or after its next slice start. Two checks
hold these rules in the top bench's runs:

* ``tb/fulnek_tb_zero_write.sv``, bound to the 256x64 SRAM model, which only
  the two packers use, fails a run on any write of an all-zero word;
* ``tb/fulnek_tb_parent_read.sv``, bound to each stream's neighbour store,
  fails a run on a granted parent read of the word that the stream read last,
  with no slice start between.

Both reach inside the design, which the sign-off command's bench may not do,
so they run in the project's own target ``make sim-top-internal``, which
builds the top bench with them and runs its twelve runs. Each check prints
one line an instance, and the target fails unless the workload run shows
both packers writing words and all eight streams reading parent words, with
no failure. The command's own mutant check does not see these checks and
still counts the three mutants as survivors.

``make sim-top-internal-fault`` builds the RTL with the packer's zero flag of
word slot 3 never set and the neighbour store's tag compare stuck at 1, the
changes of mutants 108 and lane 92 applied to every instance. It passes only
when both checks fail the workload run while the bench's own checks pass it.
The results on this commit are given below, from the workload run.

==========================  ======================  =========================
Build                       Packer 0 writes         Lane 0 stream 0 reads
==========================  ======================  =========================
RTL                         38,506, none all-zero   192, none repeated
Fault build                 41,126, 2,620 all-zero  48,960, 48,768 repeated
==========================  ======================  =========================

Two probes outside make applied the mutants themselves. The sign-off
command's mutated top netlist from the mutant check of T17's top sign-off
run, built with the zero-write check, passed the workload run with no
mutant and failed it with mutant 108 on (2,620 all-zero writes in packer 0,
none in packer 1). A copy of the RTL with ``need_parent`` stuck at 1 in
every stream, the change of top mutant 1, failed the workload run on the
parent-read check (48,948 of 49,152 reads repeated in lane 0 stream 0). The
flattened netlist keeps no neighbour-store module, so the parent-read check
was not run on the command's own mutants 1 and 92. In all of these runs the
bench's own checks passed, with 229,463 clk cycles for the workload without
a mutant and 229,465 with mutant 108.

6 Results
=========

The mutant check ran on this commit with ``signoff run CONFIG --only mutants
-j 4``, the lane into build/signoff/mut-lane and the top into
build/signoff/mut-top. The lane bench is unchanged and gave the same verdict
for every mutant as T16. The top caught mutant 102 with run ``odd``. The new
run also caught 8 other mutants first, and ran into its watchdog for
mutants 101 and 105, which other runs had caught in T16. The figures are
given below.

==========================  ================  ================
Check                       T16               This commit
==========================  ================  ================
Lane mutants, all           26 of 30          26 of 30
Lane mutants, control       16 of 20          16 of 20
Top mutants, all            28 of 30          28 of 30
Top mutants, control        16 of 20          17 of 20
Lane mutant check           1582 s            343 s
Top mutant check            2719 s            839 s
==========================  ================  ================

The bench checks (``--only bench -j 4``) passed at both levels. The top
bench now simulates 1,558,863 clk cycles instead of 1,519,230 (2.6% more),
and run ``odd`` took 1.2 to 1.8 s. The machine carried a load of 6 to 7
from other work, so the sum of the runs moved between 36 and 59 s for the
same commit. The table gives each measurement, in the order in which they
ran.

===================================  ===========  ===============  ========
Top bench check                      Runs, sum    Run ``odd``      Cycles
===================================  ===========  ===============  ========
Before (main at ``6fbbf81``)         36.4 s                        1519230
After                                54.9 s       1.8 s            1558863
Before (main at ``6fbbf81``)         58.7 s                        1519230
After                                42.0 s       1.2 s            1558863
===================================  ===========  ===============  ========

On the quiet machine of T16 (42 s) the new run adds about 1.2 s. The lane
bench took 31.9 s of runs and gave 995 bins per 1000 cycles, as before.

7 Not checked
=============

Only the stream-input part of section 3.4, the multiplier product of section
3.5, the left clip of section 3.6 and the stream-input entry 7 of section 3.7
are proved, and their premises are argued. The other equivalences are
arguments, and the simulations behind them cover the benches' runs and the
extra lane runs of section 1, not every input. The top bench time was not
measured on a quiet machine. The coverage and gate-level checks were not
run on this commit, so run ``odd`` has not yet been simulated on the
netlists. The checks of section 5 run on the RTL only, and the parent-read
check was not applied to the command's own mutants 1 and 92.
