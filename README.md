# Fulnek-ED

Fulnek-ED is a four-lane wavelet subband arithmetic decoder for an intra-only,
Dirac-style picture format, built on IHP SG13G2 for 116 MHz (8.62 ns) at the
slow corner. The top level `fulnek` reads picture headers and slice bytes over
a 64-bit AXI4 read master and writes decoded coefficients over a 64-bit AXI4
write master. Its four lanes are one hardened partition, `fulnek_lane`, placed
four times. Each lane holds two decode streams that share one two-stage binary
arithmetic decoder. Software queues pictures over APB3 on its own clock.

![Routed top level, closing run T21](runs/fulnek_final.png)

## Release 1.2

Release 1.2 is commit `0fe3a36`. One `make signoff SIGNOFF_RECORD=--record`
from a clean checkout of it (closing run T21, runs/T21.rst, 5819 s on 15
cores) built both levels to GDS, wrote the hand-off views and checked the
timing models, ran the sign-off command at each level, the RC agreement and
the long-net probe at both levels and every own check with its fault run.
The `--release` runs followed on the same build.

- `fulnek_lane` (lane run L19) ends its whole `signoff run` in
  **SIGNOFF PASS** (29 checks passed), and its `--release` run too
  (30 passed).
- `fulnek` (top run T21) ends its whole `signoff run` in **SIGNOFF PASS**
  (30 checks passed), and its `--release` run too (31 passed).
- Every own step passed, each with its fault run caught: the run's summary
  reads `signoff: PASS, every step passed`.
- The RC agreement (specification, section 8.5) is met at both levels for the
  first time: 95.8% of the lane's and 91.1% of the top's nets over 200 um
  within 10% of their extracted delay, against 90%; setup WNS 0.029 ns and
  0.164 ns apart, against 0.26 ns.
- No net routed over 200 um has a driver of the kit's smallest drive
  strength at either level (`make long-nets`).
- The views' manifest names the clean commit `0fe3a36`.
- One row stays open in signoff/pending: the top bench's run time, held
  to the sign-off command's aim of 40 s for a bench's runs together. It is
  not a target of the specification. It read 34.9 s in this run's bench
  check and 37.4 s in the top's release run, with the bench unchanged, but
  has read up to 49 s under load, so it is not shown to hold. Because the
  row remains, the release as a whole is **not signed off**, although both
  levels are signed off by the sign-off command.

Release 1.2 changes the following from release 1.1 (commit `18ff32a`,
closing run T18, which stays buildable from its commit). The RTL, the
outline and the limits are unchanged; only the flow changed.

- A probe of release 1.1's long nets (`make long-nets`, runs/RC3.rst)
  showed the weak drivers and the coupling share separating the misses:
  691 of the lane's 933 nets routed over 200 um had a driver of drive
  strength 1, and `_03324_`, a 970 um net driven by a `sg13g2_nand2_1`,
  sat on the lane's worst path.
- Repeaters every 500 um at both levels (the top had them since T8), and
  no driver weaker than `sg13g2_buf_4` on a net that can route over
  200 um: by pin span after placement and after the tree, by global route
  before detailed routing, and by routed length in the lane's ECO. The
  bounds are technology defaults for the next blocks, derived from the
  probe and the kit's RC (doc/techsetup.rst, section 3.7).
- Reset pins of flops with no reset in the RTL share their tie cells
  (at most 8 pins within 60 um): the lane's `sg13g2_tiehi` cells went from
  3,133 to 778. The buffers of the driver rule took back that area: the
  lane is at 52.76% (52.65% in release 1.1).
- The global-route estimate gained a pin term for the tool's gcell-centre
  pin stubs, fitted with the rest of the estimate on lane run L18, an
  early run of the new flow (doc/techsetup.rst, section 3.3). Without it,
  the estimate's pessimism on short nets had put L18's WNS 0.655 ns apart.
- No spacing rule was added: after the drivers the coupling share no
  longer decides the top's misses (runs/RC3.rst, section 5).
- The lane's worst path rose from +0.359 to +0.852 ns; the top's fell from
  +0.603 to +0.482 ns.

## Release 1.1

Release 1.1 is commit `18ff32a`, built and signed off at both levels by the
closing run T18 and its `--release` runs (runs/T18.rst). It added the
coupling term of the global-route estimate, the IR and power analysis at
the workload's activity, and the checks inside the design for the last
mutant survivors to release 1.0. Its RC agreement on long nets missed 90%
(lane 84.8%, top 82.2%). It stays buildable from its commit.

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
T21 (commit `0fe3a36`, runs/T21.rst) unless a row names another run. Stage
figures are the flow's estimates at the slow corner with 5% derates and
0.26 ns setup uncertainty; after global route they are the coupling-aware
estimate with its pin term (doc/techsetup.rst, section 3.3). Routed figures
come from the sign-off command's extraction. The top's sign-off figures rest
on the lane's abstract and timing models, and are estimates in that sense;
the flat figures do not. A row whose specification column reads none is not
a target of the specification, and its bound, if any, names its source.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.62 ns (116 MHz) | 8.62 ns in every run | all |
| Setup slack after placement | at least 0.86 ns | lane +0.915 ns, top +0.914 ns | L19, T21 |
| Setup slack after clock tree | at least 0.43 ns | lane +0.795 ns, top +0.551 ns | L19, T21 |
| Setup slack after global route | at least 0.17 ns | lane +0.795 ns, top +0.447 ns (per-layer table: +0.231 ns, +0.249 ns) | L19, T21 |
| Hold from clock tree synthesis on | met | lane +0.082 ns, top +0.065 ns after the tree (fast) | L19, T21 |
| Lane setup and hold, routed, every corner | met | +0.852 ns and +0.064 ns | L19, `signoff run` |
| Top setup and hold, routed, every corner (lane models) | met | +0.482 ns and +0.038 ns | T21, `signoff run` |
| Slew, capacitance and fanout | met | met at both levels | L19, T21, `signoff run` |
| Flat setup and hold, functional mode | met | +0.403 ns (slow), +0.038 ns (fast) | T21, `make flat-timing` |
| Flat setup and hold, shift mode | met | +2.810 ns (slow), +0.038 ns (fast) | T21, `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.485 ns (clk), 1.166 ns (pclk) | T21, `make flat-clock` |
| Clock skew across the hierarchy | at most 0.7 ns | 0.459 ns (clk), 0.166 ns (pclk) | T21, `make flat-clock` |
| Static IR drop | 3% per rail, shared | lane 0.503% plus top 0.030% = 0.534% (VSS) at the workload's activity; 2.386% at the default activity, a stated bound | T21, `make ir-hierarchy` |
| Power at the workload | none | 169.6 mW for the block: top 23.1 mW plus four lanes of 36.5 to 36.8 mW, each from its own netlist (an upper bound) | T21, `make ir-hierarchy` |
| Lane utilization | 53% at the routed database | 52.76% | L19, `signoff run` |
| Channels between partitions | at most 30 um | 29.76 um between lanes, 11.34 um to the strip | T21, `make floorplan-routed` |
| Outline | 2:1, fixed at RTL freeze | 4127.04 x 2063.88 um (lane 994.08 x 1553.58 um) | frozen, `goals` |
| RC agreement, setup WNS | within 0.26 ns | lane 0.029 ns apart, top 0.164 ns apart | L19, T21, `make rc-agreement` |
| RC agreement, long nets | 90% within 10% | lane 95.8%, top 91.1% | L19, T21, `make rc-agreement` |
| Drivers of nets over 200 um | none (release 1.2's own rule: no x1 driver) | none at either level (1,025 and 3,543 nets) | L19, T21, `make long-nets` |
| Timing models against netlist and SPEF | none (the project's own bound: within 20 ps) | top 3.2 ps, lane 14.8 ps | T21, `make views-accuracy` |
| Throughput | at least 3200 bins per 1000 cycles | 3906 | bench `+test=workload` |
| Lane throughput, both streams busy | one bin per cycle | 995 bins per 1000 cycles | lane bench `+case=lane_basic` |
| Lane cells | 16,000 planned | 20,185 logic cells (+26.2%), 27,004 placed | L19 |
| Top cells | 14,000 planned | 14,951 logic cells (+6.8%), 26,092 placed | T21, `signoff run` |
| Scan shift through every chain | passes | 4 lane chains and 17 top chains | T21, `make scan-sim` |
| No control output unknown after reset | passes | passes | T21, `make xcheck` |
| Coverage, mutants | 90% lines and branches; 26 and 14 (the sign-off command's bars) | lane 98.8% / 98.1%, 26 and 16; top 99.3% / 98.5%, 28 and 17 | L19, T21, `signoff run` |
| Surviving mutants | a better test or a proof | 1 caught by the run `odd`, 4 proved equivalent, 6 argued equivalent, 3 changing only cycle timing caught by the checks inside the design (runs/M1.rst) | T21, `make formal-mutants`, `make sim-top-internal` |
| Top bench runs, together | none (the sign-off command's aim: under 40 s) | 34.9 s (37.4 s in the release run); 44.7 s in T18 with the same bench (open, see below) | T21, `signoff run` bench |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the reference
model and its cases, the RTL of both levels (frozen), both testbenches with
a test, proof or argument for every surviving mutant and the checks
inside the design, the constraints per
mode and level, the technology set-up as one make include
(flow/techsetup/techsetup.mk, doc/techsetup.rst) with the bounded RC fit,
the coupling-aware global-route estimate with its pin term, and the
long-net rules (repeaters, drivers, shared ties), scan swap and stitching,
the lane floorplan and its SRAM channel, both levels through routing to
GDS, the lane's routed ECO, the top's clock trunk, H-tree and clock gate
balance, the hand-off views and their timing models' accuracy, the
project's own sign-off scripts with IR and power at the workload's
activity, the RC agreement and the long-net probe, and the stage-margin
check, all in `make signoff`, which signed off both levels in T21 with
every own step passing. No target of the specification is open. One row
of the project's own stays open in signoff/pending:

- the top bench's runs, against the sign-off command's aim of 40 s for a
  bench's runs together, which is not a target of the specification:
  34.9 s in the command's bench check of T21, but 44.7 s in T18 and up to
  49 s under load with the same bench and RTL, after three attempts
  (runs/B1.rst); the run `odd`, added for a mutant survivor, lengthened
  them by 1.2 to 1.8 s (runs/M1.rst).

CI passed on a clean clone of the release commit `0fe3a36` with an empty
HOME (runs/T21.rst, section 6).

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
level, the RC agreement at both levels and the long-net probe with its
driver rule, each with its fault run, then the project's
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
