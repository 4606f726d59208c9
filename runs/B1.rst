.. ==================================================================
.. B1.rst
.. Top testbench build time, run times and CI shares
.. ==================================================================

==========================================
B1: top testbench build and run time
==========================================

1 Build
=======

The top testbench took longer to build than to run. ``make sim-top-build``
spent 483 s in Verilator (33 s elaboration, 112 s conversion, 325 s C++
compile on two threads), and the sign-off command's bench check took 464 s
on a quiet machine for 54 s of runs. Two causes were found in the bench.

* The three memories of 2^22 words (``expected`` in the testbench, ``mem``
  and ``write_count`` in the AXI memory model) were declared with
  ``'{default: '0}``. Verilator writes such an initializer out as a C++
  table of 4M entries, which gave 80 MB of C++ and an 11 GB peak in
  Verilator.
* Verilator inlines every task that touches module variables. The APB
  ``access`` task, with its waits on pclk, was inlined at 334 call sites
  into the main coroutine, a single C++ function of 7.3 MB. Its compile
  alone took 319 s.

The memories are now cleared by a loop at time 0. The APB master has one
driving process, and ``access`` only hands it the request and waits for
the reply. ``load_case`` and ``run_single`` are each called from one place
in the main process. The timing of every signal is unchanged: every run
gives the same clk cycle count and handshake count as before, and the
workload still prints 3906 bins per 1000 cycles over 229463 cycles.

The table below gives the build before and after (``make sim-top-build``,
two threads).

======================================  ==========  ==========
Figure                                  Before      After
======================================  ==========  ==========
Generated C++                           117.1 MB    13.8 MB
Verilator peak memory                   11394 MB    428 MB
Verilator wall time                     483 s       74 s
Main coroutine, C++                     7.3 MB      4.1 MB
Sign-off bench check, build and runs    464 s       137 s
======================================  ==========  ==========

The sign-off bench check before is the quiet-machine run behind
signoff/pending. The one after ran with ``-j 6`` on four cores while the
machine carried a load of about 10.

2 Runs
======

Each run was timed with ``make sim-top`` on two cores of its own. The
clk cycles of every run are the same before and after, so the difference
in wall time is the machine's load (about 4 before, 3 to 7 after) and the
APB driver, which saves a little in the runs that make many register
accesses.

======================================  ==========  ==========  ==========
Run                                     clk cycles  Before      After
======================================  ==========  ==========  ==========
``+test=workload``                      229630      6.31 s      6.19 s
``+test=mixed +seed=1``                 69403       1.91 s      1.93 s
``+test=errors ...``                    475995      14.40 s     11.31 s
``+test=order``                         139591      3.84 s      3.90 s
``+test=wide``                          136004      4.25 s      3.76 s
``+test=last_short``                    170143      5.57 s      4.24 s
``+test=tall``                          172025      4.52 s      4.31 s
``+test=apb``                           31197       0.88 s      0.94 s
``+test=core_reset +seed=3``            90060       3.07 s      2.42 s
``+test=apb_reset +seed=4``             58765       2.48 s      2.08 s
``+test=reset_sweep +seed=5``           92661       3.93 s      2.40 s
All runs                                1655474     51.4 s      43.7 s
======================================  ==========  ==========  ==========

The sign-off bench check reported 52 s of runs after the change, at the
higher load. No case was made smaller. Each run's length is set by one
stream, which takes two cycles for each bin and for each skipped
coefficient, and the geometry that sets it is the run's purpose:

* ``errors`` spends 475 000 of its cycles on the 16-row last slice of
  0 bytes, whose 8192 coefficients cost 29 bins each from reset contexts
  (237 709 bins).
* ``wide`` decodes 65 536 coefficients of its one 2048x16 slice, and
  ``last_short`` 81 920 in the 32-row slice of its 1280x48 picture.
* ``tall`` holds the 34 slices of a 1080-row picture, and ``workload``
  three 256x256 pictures.

These runs alone take about 30 s, and the case sizes are fixed by the
specification's list of runs and by the reference model's tests. The
runs' total stays above the 40 s that the sign-off command asks for.

3 Watchdogs
===========

A mutant that stops the decoder used to run until the sign-off command's
own time-out, since the watchdogs of most runs were 40 ms of simulated
time against 0.3 ms to 2 ms for a passing run. Each watchdog is now about
four times its run's simulated time (2 ms to 8 ms, 80 ms for the long
``hd`` run). In the top's mutant check before this change 12 mutants were
reported as hung, and each cost the command's time-out. In the run below
the watchdog stopped 14 mutant runs (``BENCH FAIL: watchdog: run mixed still
going after 3000000 ns``), none was hung, and every run still passed with
no mutant on.

4 CI shares
===========

``make ci`` starts its checks with ``-j 4`` and gave every sign-off job
three threads. The top's mutant check then took 2067 s, against 544 s for
the lane's. The top's function job now runs with eight threads
(``CI_TOP_THREADS`` in mk/ci.mk), and the lane jobs and the flow keep
three. The run below gives the top function job's time at six threads on
four cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 983 s
   all pass 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
   control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   figures: bench_bins_per_kcycle=3906 bench_cycles=2.2946e+05

Coverage stays at 99.3% of lines and 98.5% of branches. The survivors
are the six of the earlier CI run.

5 Not checked
=============

``make ci`` was not run whole, so the CI time with the new shares is an
estimate from the top function job alone (983 s on four cores). The
gate-level simulations (gatesim) were not run. The lane's bench and
configuration were not changed and its function job was not rerun. The
40 s aim for the top bench's runs is not met.

6 Smaller cases
===============

Two top-level cases were made smaller where the run's purpose does not
depend on the size. The clk cycles that a run takes are set by its longest
stream, which spends two cycles on every bin and on every skipped
coefficient.

* ``order`` is now a 256x48 picture A, whose sparse 32-row slice is
  followed by a dense 16-row last slice of 34 784 bins, and a 256x16 picture
  B whose codeblocks are all skipped. The last slice of A still decodes for
  over four times as long as B (8192 coefficients), and B is still written
  out well before A completes.
* ``last_short`` is now a 1280x16 picture, so that its one slice is the
  16-row last slice with the dense chroma bands and the 40-wide chroma
  LL4 band of the parent read-ahead case. The 32-row slice of 81 920
  coefficients ahead of it took 164 000 cycles and tested nothing of its
  own. A 16-row last slice after a 32-row one is still decoded in the runs
  ``mixed`` and ``errors``.

The testbench's geometry check of ``last_short`` and the reference model's
tests of both cases follow the new sizes. No other case changed, and the
lane cases are not affected.

The run ``errors`` could not be made shorter. Its 16-row slice of 0 bytes
costs 29 bins for each of its 8192 coefficients from reset contexts
(237 709 bins, 475 000 cycles), and 256 is already the narrowest width that
the format allows (specification, section 2.2). Any 0-byte slice at the
top level therefore costs this much.

The table below gives each run before and after the change. Both columns
were timed with ``make sim-top`` on two cores of the machine while it
carried a load of 6 to 8. The load moved the wall times by more than the
change did, as the run ``errors`` shows with the same cycle count in both
columns, so the clk cycles are the figure to compare.

======================================  ==========  ==========  ==========  ==========
Run                                     Cycles      Cycles      Time        Time
                                        before      after       before      after
======================================  ==========  ==========  ==========  ==========
``+test=workload``                      229630      229630      7.37 s      7.62 s
``+test=mixed +seed=1``                 69403       69403       2.39 s      2.15 s
``+test=errors ...``                    475995      475995      11.59 s     13.86 s
``+test=order``                         139591      69992       3.82 s      2.65 s
``+test=wide``                          136004      136004      3.80 s      4.65 s
``+test=last_short``                    170143      93498       4.59 s      3.18 s
``+test=tall``                          172025      172025      5.20 s      6.68 s
``+test=apb``                           31197       31197       1.22 s      1.65 s
``+test=core_reset +seed=3``            90060       90060       2.72 s      3.44 s
``+test=apb_reset +seed=4``             58765       58765       1.73 s      1.91 s
``+test=reset_sweep +seed=5``           92661       92661       2.65 s      2.66 s
All runs                                1655474     1519230     47.3 s      50.7 s
======================================  ==========  ==========  ==========  ==========

The runs now take 8.2% fewer cycles. At the rate of section 2 (26.4 ms of
wall time per 1000 cycles) that is 40.1 s, so the 40 s aim is still
not met. The runs ``errors``, ``workload``, ``tall`` and ``wide`` alone take
1 013 654 cycles, and each of them is held at its size by its purpose: the
0-byte slice, three pictures back to back for the throughput figure, the
34 slices of a 1080-row picture and the widest row.

The top's function check was run again on the smaller cases
(``signoff run signoff/fulnek.toml --only lock,design,bench,coverage,mutants
-j 4`` on four cores at a load of about 7). Coverage and the mutants are
the same as in section 4, with the same six survivors.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 143 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 981 s
   figures: bench_bins_per_kcycle=3906 bench_cycles=2.2946e+05

Coverage is 99.3% of lines and 98.5% of branches. The mutant check caught
28 of 30 over all modules (3 others proved equivalent, 1 set aside) and 16
of 20 in control logic. The gate-level simulations were not run, and the
lane's bench was not rerun because no lane case changed.
