# Fulnek-ED

Fulnek-ED is a four-lane wavelet subband arithmetic decoder for an intra-only,
Dirac-style picture format, built on IHP SG13G2 for 116 MHz (8.62 ns) at the
slow corner. The top level `fulnek` reads picture headers and slice bytes over
a 64-bit AXI4 read master and writes decoded coefficients over a 64-bit AXI4
write master. Its four lanes are one hardened partition, `fulnek_lane`, placed
four times. Each lane holds two decode streams that share one two-stage binary
arithmetic decoder. Software queues pictures over APB3 on its own clock.

![Routed top level, closing run T18](runs/fulnek_final.png)

## Release 1.1

Release 1.1 is commit `18ff32a`. One `make signoff SIGNOFF_RECORD=--record`
from a clean checkout of it (closing run T18, runs/T18.rst, 6543 s on 15
cores) built both levels to GDS, wrote the hand-off views and checked the
timing models, ran the sign-off command at each level, the RC agreement at
both levels and every own check with its fault run. The `--release` runs
followed on the same build.

- `fulnek_lane` (lane run L17) ends its whole `signoff run` in
  **SIGNOFF PASS** (29 checks passed), and its `--release` run too
  (30 passed).
- `fulnek` (top run T18) ends its whole `signoff run` in **SIGNOFF PASS**
  (30 checks passed), and its `--release` run too (31 passed).
- Every own check but the RC agreement on long nets passed, each with its
  fault run caught.
- The views' manifest names the clean commit `18ff32a`.
- Two targets measured by the project's own scripts stay open in
  signoff/pending: the RC agreement on long nets (lane 84.8%, top
  82.2% within 10%, against 90%, after four attempts; the setup WNS
  agrees at both levels) and the top bench's run time (45 s against
  40 s, after three attempts). Because rows remain, the release as a whole
  is **not signed off** against the requirements, although both levels are
  signed off by the sign-off command.

A first closing run of release 1.1, T17 of commit `8dc0acf`, gave the same
databases and figures (runs/T17.rst). Release 1.1 adds to it the checks
inside the design that catch the last three mutant survivors.

Release 1.1 changes the following from release 1.0 (commit `f3b78e8`,
closing run T16, which stays buildable from its commit):

- The global-route estimate adds a coupling term to nets with 200 um of
  route or more, from the occupancy of through routes, and the stage
  margin after global route is judged on it (doc/techsetup.rst, section
  3.3, runs/RC2.rst). Long nets within 10% rose from 68.0% to 84.8% at
  the lane, and from 53.8% to 82.2% at the top.
- `make ir-hierarchy` takes its power from the bench's sustained workload
  (SAIF of 4,000 cycles with all streams busy), and keeps the default
  activity as a stated bound; the block's power is given as top plus four
  lanes (runs/IR2.rst, doc/integration.rst, section 9).
- Every surviving mutant of release 1.0 was read. One is now caught by
  the new top run `odd`, four are proved equivalent (`make
  formal-mutants`, each proof with a fault run, on stated premises) and
  six are argued equivalent in writing. The last three change no value at
  a port and only move a transfer by a cycle. `make sim-top-internal`
  catches them with two checks bound inside the design, from rules of the
  specification: no output packer writes an all-zero word to its SRAM, and
  no stream reads a parent word again before its next slice start. The
  sign-off command's bench may not reach inside the design, so its own
  mutant check still counts them (runs/M1.rst, doc/plan.rst, section
  10.2).
- The views are written before any record enters the checkout, so their
  manifest names a clean commit (`make records` then copies the pictures
  and recorded figures into runs/).
- The RTL, the outline and the limits are those of release 1.0. The lane
  is bit-identical to release 1.0's (final DEF and database), and so is
  the top's final DEF, so the sign-off figures are release 1.0's.

## Release 1.0

Release 1.0 is commit `f3b78e8`, built and signed off at both levels by the
closing run T16 and its `--release` runs (runs/T16.rst). It stays buildable
from its commit.

## Hand-off views

The hand-off views are built by `make views` into build/views, with a
generated manifest that names the run and commit of each. Nothing built is
committed.

| View | Levels | Make target |
|---|---|---|
| GDS (lanes and SRAMs merged in) | fulnek, fulnek_lane | `make views` |
| LEF abstract (supply pins on TopMetal2 at the top) | fulnek, fulnek_lane | `make views` |
| Liberty, slow, typical and fast | fulnek, fulnek_lane | `make views` |
| Netlist, with and without supply pins | fulnek, fulnek_lane | `make views` |
| SPEF, slow, typical and fast | fulnek, fulnek_lane | `make views` |
| SDC, `func` and `shift` | fulnek, fulnek_lane | `make views` |
| Timing models against netlist and SPEF | fulnek, fulnek_lane | `make views-accuracy` |
| Technology set-up for the next blocks | flow/techsetup (doc/techsetup.rst) | `make techsetup` |

## Targets and results

The table gives each target of the specification against the closing run
T18 (commit `18ff32a`, runs/T18.rst) unless a row names another run. Stage
figures are the flow's estimates at the slow corner with 5% derates and
0.26 ns setup uncertainty; after global route they are the coupling-aware
estimate (doc/techsetup.rst, section 3.3). Routed figures come from the
sign-off command's extraction. The top's sign-off figures rest on the lane's
abstract and timing models, and are estimates in that sense; the flat
figures do not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.62 ns (116 MHz) | 8.62 ns in every run | all |
| Setup slack after placement | at least 0.86 ns | lane +0.948 ns, top +1.059 ns | L17, T18 |
| Setup slack after clock tree | at least 0.43 ns | lane +0.529 ns, top +0.644 ns | L17, T18 |
| Setup slack after global route | at least 0.17 ns | lane +0.309 ns, top +0.522 ns (per-layer table: +0.238 ns, +0.509 ns) | L17, T18 |
| Hold from clock tree synthesis on | met | lane +0.081 ns, top +0.052 ns after the tree (fast) | L17, T18 |
| Lane setup and hold, routed, every corner | met | +0.359 ns and +0.030 ns (+0.259 ns setup before the ECO) | L17, `signoff run` |
| Top setup and hold, routed, every corner (lane models) | met | +0.603 ns and +0.037 ns | T18, `signoff run` |
| Slew, capacitance and fanout | met | met at both levels | L17, T18, `signoff run` |
| Flat setup and hold, functional mode | met | +0.377 ns (slow), +0.037 ns (fast) | T18, `make flat-timing` |
| Flat setup and hold, shift mode | met | +2.534 ns (slow), +0.037 ns (fast) | T18, `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.430 ns (clk), 1.155 ns (pclk) | T18, `make flat-clock` |
| Clock skew across the hierarchy | at most 0.7 ns | 0.510 ns (clk), 0.164 ns (pclk) | T18, `make flat-clock` |
| Static IR drop | 3% per rail, shared | lane 0.388% plus top 0.030% = 0.417% (VSS) at the workload's activity; 1.408% at the default activity, a stated bound | T18, `make ir-hierarchy` |
| Power at the workload | none | 165.4 mW for the block: top 22.6 mW plus four lanes of 35.6 to 35.8 mW, each from its own netlist (an upper bound) | T18, `make ir-hierarchy` |
| Lane utilization | 53% at the routed database | 52.65% | L17, `signoff run` |
| Channels between partitions | at most 30 um | 29.76 um between lanes, 11.34 um to the strip | T18, `make floorplan-routed` |
| Outline | 2:1, fixed at RTL freeze | 4127.04 x 2063.88 um (lane 994.08 x 1553.58 um) | frozen, `goals` |
| RC agreement, setup WNS | within 0.26 ns | lane 0.050 ns apart, top 0.017 ns apart | L17, T18, `make rc-agreement` |
| RC agreement, long nets | 90% within 10% | lane 84.8%, top 82.2% (miss) | L17, T18, `make rc-agreement` |
| Timing models against netlist and SPEF | within 20 ps | top 3.7 ps, lane 14.8 ps | T18, `make views-accuracy` |
| Throughput | at least 3200 bins per 1000 cycles | 3906 | bench `+test=workload` |
| Lane throughput, both streams busy | one bin per cycle | 995 bins per 1000 cycles | lane bench `+case=lane_basic` |
| Lane cells | 16,000 planned | 20,185 logic cells (+26.2%), 28,460 placed | L17 |
| Top cells | 14,000 planned | 14,951 logic cells (+6.8%), 24,754 placed | T18, `signoff run` |
| Scan shift through every chain | passes | 4 lane chains and 17 top chains | T18, `make scan-sim` |
| No control output unknown after reset | passes | passes | T18, `make xcheck` |
| Coverage, mutants | 90% lines and branches; 26 and 14 | lane 98.8% / 98.1%, 26 and 16; top 99.3% / 98.5%, 28 and 17 | L17, T18, `signoff run` |
| Surviving mutants | a better test or a proof | 1 caught by the new run `odd`, 4 proved equivalent, 6 argued equivalent, 3 changing only cycle timing caught by the checks inside the design (runs/M1.rst) | T18, `make formal-mutants`, `make sim-top-internal` |
| Top bench runs, together | under 40 s (the sign-off command's aim) | 45 s (miss) | T18, `signoff run` bench |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the reference
model and its cases, the RTL of both levels (frozen), both testbenches with
a test, proof or argument for every surviving mutant and the checks
inside the design, the constraints per
mode and level, the technology set-up as one make include
(flow/techsetup/techsetup.mk, doc/techsetup.rst) with the bounded RC fit
and the coupling-aware global-route estimate, scan swap and stitching, the
lane floorplan and its SRAM channel, both levels through routing to GDS,
the lane's routed ECO, the top's clock trunk, H-tree and clock gate
balance, the hand-off views and their timing models' accuracy, the
project's own sign-off scripts with IR and power at the workload's
activity, and the stage-margin check, all in `make signoff`, which signed
off both levels in T18. Open, each in signoff/pending:

- the global-route estimate's delays on nets over 200 um: 84.8% at the
  lane and 82.2% at the top within 10%, against 90%, after four attempts
  (runs/RC1.rst, runs/RC2.rst); the largest misses are long nets that
  detailed routing lays side by side, which global routing cannot show;
- the top bench's runs take 45 s together in the sign-off command's
  bench check of T18 (49 s in T17), against 40 s, after three attempts
  (runs/B1.rst); the run `odd`, added for a mutant survivor, lengthened
  them by 1.2 to 1.8 s (runs/M1.rst).

CI passed in 570 s on a clean clone of the release commit `18ff32a` with an
empty HOME.

## RTL freeze

The RTL under rtl/ is frozen as it stands at commit `ff88527`, with the die
outline of 4127.04 x 2063.88 um and the lane outline of 994.08 x 1553.58 um
(specification, section 9). A later RTL change needs a reason from a report,
a review finding or a failing test, and its commit names that reason.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review table, integration notes, technology set-up |
| rtl/ | SystemVerilog: common wrappers, lane, top |
| model/ | Python reference model (bit-exact decoder and encoder), case generator |
| tests/ | model tests and generated cases (tests/cases) |
| tb/ | top testbench, lane testbench (tb/lane), scan and four-state simulations |
| constraints/ | SDC per level and mode (`func`, `shift`) |
| flow/ | ORFS configurations and hook scripts, technology set-up, checks |
| signoff/ | sign-off configurations, locked limits, pending items |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command, which CI runs:

    make ci

It checks the locked limits, runs the model tests, the sign-off command's
design, bench, coverage and mutant checks at both levels, the top runs with
the checks bound inside the design and their fault run, the lane's flow
through global placement with its constraint, macro and supply checks, the
floorplan and scan check with its bad-input test, and `signoff run --early` at
both levels.

    make signoff

rebuilds both levels from synthesis to GDS (the lane through its routed ECO,
`make lane-final`, then `make top-final`), writes the hand-off views with
`make views` and checks the timing models against netlist and SPEF
(`make views-accuracy`, with its fault run), runs `signoff run` on each
level, the RC agreement at both levels and its fault run, then the project's
own checks: flat timing across the hierarchy, clock insertion delay and
skew, the routed floorplan figures, IR drop across the hierarchy, the scan
shift simulation, the four-state simulation, the long 1920x1088 run, the
top runs with the checks inside the design and the recorded stage margins,
each with its fault run. The top's build and views
run beside the lane's sign-off, and the RC agreement and the own checks
beside the top's sign-off. It takes about two hours on 15 cores and
fails unless every step passes. The layout pictures are written into
build/pictures, and the views are written before anything is copied into
the checkout, so that their manifest names a clean commit. The last step,
`make records`, copies the pictures into runs/. After a change that moves
the main figures, `make signoff SIGNOFF_RECORD=--record` records them: each
level's recorded runs/signoff.csv is kept in build/own-signoff/records, the
committed file is restored at once, and `make records` merges the two into
runs/signoff.csv.
Each top scan chain runs from its `scan_in` port through the lane's chain
first, as the RTL wires it, and then through the top's own segment, so the
lanes' inputs keep their RTL nets for the equivalence check.

Other targets are listed by `make help`. The flow writes to build/, which may
be a link to a cache folder.
