# Fulnek-ED

Fulnek-ED is a four-lane wavelet subband arithmetic decoder for an intra-only,
Dirac-style picture format, built on IHP SG13G2 for 116 MHz (8.62 ns) at the
slow corner. The top level `fulnek` reads picture headers and slice bytes over
a 64-bit AXI4 read master and writes decoded coefficients over a 64-bit AXI4
write master. Its four lanes are one hardened partition, `fulnek_lane`, placed
four times. Each lane holds two decode streams that share one two-stage binary
arithmetic decoder. Software queues pictures over APB3 on its own clock.

![Routed top level, closing run T16](runs/fulnek_final.png)

## Release 1.0

Release 1.0 is commit `f3b78e8`. One `make signoff` from a clean checkout
of it (closing run T16, runs/T16.rst, 6797 s on 15 cores) built both levels
to GDS, ran the sign-off command at each level, every own check with its
fault run, `make views` and the timing models' accuracy check.

- `fulnek_lane` (lane run L15) ends its whole `signoff run` in
  **SIGNOFF PASS** (29 checks passed), and its `--release` run too (30
  passed).
- `fulnek` (top run T16) ends its whole `signoff run` in **SIGNOFF PASS**
  (30 checks passed), and its `--release` run too (31 passed).
- Every own check but the RC agreement on long nets passed: flat timing in both modes, clock insertion delay
  and skew, IR drop across the hierarchy, the routed floorplan, the scan
  shift, the four-state run, the long run, the stage margins and the timing
  models against netlist and SPEF, each with its fault run caught.
- Two targets measured by the project's own scripts stay open in
  signoff/pending, each after three recorded attempts: the RC agreement on
  long nets (68.0% within 10%, against 90%; the setup WNS agrees) and the
  top bench's run time (42 s against 40 s). Because rows remain, the
  release as a whole is **not signed off** against the requirements,
  although both levels are signed off by the sign-off command.

The lane of T16 is bit-identical to L14's (final DEF and database), and a
second build of commit `7ff8d3b` wrote identical final databases
at both levels (runs/T14.rst, section 4). Commits after `f3b78e8` change
only records and documents, and add the mean arrival and the typical and
fast corners to the own clock check (`make flat-clock-corners`, `80ac37f`).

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
T16 (commit `f3b78e8`, runs/T16.rst) unless a row names another run. Stage
figures are the flow's estimates at the slow corner with 5% derates and
0.26 ns setup uncertainty. Routed figures come from the sign-off command's
extraction. The top's sign-off figures rest on the lane's abstract and
timing models, and are estimates in that sense; the flat figures do not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.62 ns (116 MHz) | 8.62 ns in every run | all |
| Setup slack after placement | at least 0.86 ns | lane +0.948 ns, top +1.059 ns | L15, T16 |
| Setup slack after clock tree | at least 0.43 ns | lane +0.529 ns, top +0.644 ns | L15, T16 |
| Setup slack after global route | at least 0.17 ns | lane +0.238 ns, top +0.509 ns | L15, T16 |
| Hold from clock tree synthesis on | met | lane +0.081 ns, top +0.052 ns after the tree (fast) | L15, T16 |
| Lane setup and hold, routed, every corner | met | +0.359 ns and +0.030 ns (+0.259 ns setup before the ECO) | L15, `signoff run` |
| Top setup and hold, routed, every corner (lane models) | met | +0.603 ns and +0.037 ns | T16, `signoff run` |
| Slew, capacitance and fanout | met | met at both levels (electrical 19 of 19 each) | L15, T16, `signoff run` |
| Flat setup and hold, functional mode | met | +0.377 ns (slow), +0.037 ns (fast) | T16, `make flat-timing` |
| Flat setup and hold, shift mode | met | +2.534 ns (slow), +0.037 ns (fast) | T16, `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.430 ns (clk), 1.155 ns (pclk) | T16, `make flat-clock` |
| Clock skew across the hierarchy | at most 0.7 ns | 0.510 ns (clk), 0.164 ns (pclk) | T16, `make flat-clock` |
| Static IR drop | 3% per rail, shared | lane 1.325% (VSS) plus top 0.083% = 1.408%, default activity | T16, `make ir-hierarchy` |
| Lane utilization | 53% at the routed database | 52.65% | L15, `signoff run` |
| Channels between partitions | at most 30 um | 29.76 um between lanes, 11.34 um to the strip | T16, `make floorplan-routed` |
| Outline | 2:1, fixed at RTL freeze | 4127.04 x 2063.88 um (lane 994.08 x 1553.58 um) | frozen, `goals` |
| RC agreement, setup WNS | within 0.26 ns | 0.021 ns apart | L15, `make rc-agreement` |
| RC agreement, long nets | 90% within 10% | 68.0% (miss) | L15, `make rc-agreement` |
| Timing models against netlist and SPEF | within 20 ps | top 3.5 ps, lane 14.8 ps | T16, `make views-accuracy` |
| Throughput | at least 3200 bins per 1000 cycles | 3906 | bench `+test=workload` |
| Lane throughput, both streams busy | one bin per cycle | 995 bins per 1000 cycles | lane bench `+case=lane_basic` |
| Lane cells | 16,000 planned | 20,185 logic cells (+26.2%), 28,460 placed | L15 |
| Top cells | 14,000 planned | 14,951 logic cells (+6.8%), 24,754 placed | T16, `signoff run` |
| Scan shift through every chain | passes | 4 lane chains and 17 top chains | T16, `make scan-sim` |
| No control output unknown after reset | passes | passes | T16, `make xcheck` |
| Coverage, mutants | 90% lines and branches; 26 and 14 | lane 98.8% / 98.1%, 26 and 16; top 99.3% / 98.5%, 28 and 16 | L15, T16, `signoff run` |
| Top bench runs, together | under 40 s (the sign-off command's aim) | 42 s (miss) | T16, `signoff run` bench |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the reference
model and its cases, the RTL of both levels (frozen), both testbenches, the
constraints per mode and level, the technology set-up as one make include
(flow/techsetup/techsetup.mk, doc/techsetup.rst) with the bounded RC fit,
scan swap and stitching, the lane floorplan and its SRAM channel, both
levels through routing to GDS, the lane's routed ECO, the top's clock trunk,
H-tree and clock gate balance, the hand-off views and their timing models'
accuracy, the project's own sign-off scripts and the stage-margin check,
all in `make signoff`, which signed off both levels in T16. Open, each in
signoff/pending after three recorded attempts:

- the global-route estimate's delays on nets over 200 um: 68.0% within
  10%, against 90% (runs/RC1.rst); the per-net coupling that extraction
  sees is beyond a per-layer table;
- the top bench's runs take 42 s together in the sign-off command's bench
  check of T16, 43.7 s pinned to two cores and 51 s in CI, against 40 s
  (runs/B1.rst).

CI took 709 s on a clean clone of `f3b78e8` with an empty HOME.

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
design, bench, coverage and mutant checks at both levels, the lane's flow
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
shift simulation, the four-state simulation, the long 1920x1088 run and the
recorded stage margins, each with its fault run. The top's build and views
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
