# Fulnek-ED

Fulnek-ED is a four-lane wavelet subband arithmetic decoder for an intra-only,
Dirac-style picture format, built on IHP SG13G2 for 116 MHz (8.62 ns) at the
slow corner. The top level `fulnek` reads picture headers and slice bytes over
a 64-bit AXI4 read master and writes decoded coefficients over a 64-bit AXI4
write master. Its four lanes are one hardened partition, `fulnek_lane`, placed
four times. Each lane holds two decode streams that share one two-stage binary
arithmetic decoder. Software queues pictures over APB3 on its own clock.

![Routed top level after ECO 1, closing run T23](runs/fulnek_eco1.png)

## Release 1.3

Release 1.3 is commit `7ef0a53`. It adds spare cells to both levels and
makes one functional change to the top after hand-off, ECO 1, in metal
only on those spares: a write to DONE_COUNT clears it (doc/interface.rst,
section 3.3). The hand-off is the top after ECO 1, `fulnek_eco1`.

One `make signoff SIGNOFF_RECORD=--record` from a clean checkout of it
(closing run T23, runs/T23.rst) built the lane (L21), the base top (T23)
and the ECO top (E2) to GDS, wrote the hand-off views from the ECO top,
ran the sign-off command at `fulnek_lane`, `fulnek` and `fulnek_eco1`, and
every own check with its fault run.

- `fulnek_lane` (lane run L21) ends its whole `signoff run` in
  **SIGNOFF PASS** (29 checks passed), and its `--release` run too
  (30 passed).
- `fulnek` (base top T23) ends its whole `signoff run` in **SIGNOFF PASS**
  (30 checks passed).
- `fulnek_eco1` (top after ECO 1, E2) ends its whole `signoff run` in
  **SIGNOFF PASS** (31 checks passed), `frozen` and the metal-only goals
  among them: no cell added, removed, moved or resized, and 507 nets
  rerouted against a bound of 520.
- Every own step passed, each with its fault run caught, the ECO's own
  (`eco1-fault`, `eco1-plan-check`) among them: the run's summary reads
  `signoff: PASS, every step passed` (6,660 s on 15 cores).
- `make long-nets` passes on the ECO top: none of its 3,597 nets routed
  over 200 um has a driver of the kit's smallest drive strength.
- The views' manifest names the clean commit `7ef0a53` and the top's flow
  variant `main-eco1`.
- The `--release` runs on the same build: `fulnek_lane` SIGNOFF PASS (30
  passed), `fulnek` SIGNOFF PASS (31 passed), `fulnek_eco1` SIGNOFF PASS
  (32 passed).
- One row stays open in signoff/pending: the top bench's run time, held to
  the sign-off command's aim of 40 s. It is not a target of the
  specification. It read 39.0 s (base) and 36.1 s (ECO 1) in this run.

Release 1.3 changes the following from release 1.2 (commit `0fe3a36`,
closing run T21, which stays buildable from its commit).

- Review items of release 1.2 (runs/P1.rst). The top's routed setup had
  fallen to +0.482 ns because the post-tree hold repair put a 0.605 ns
  delay cell on the `m_axi_awready` port's own net, ahead of every path
  from it. The repair now keeps input ports' own nets: the top's routed
  setup is +0.614 ns. The lane's drop bound at default activity came from
  a VSS rail piece that the drop solver joins to one via stack, with the
  grid complete; no fix was justified. The routed-length walk of the
  long-net rule is one procedure, and doc/integration.rst gives T21's pin
  and power figures.
- Spare cells at both levels after global placement, on a grid with a
  group within 200 um of every point outside the macro bands, inputs tied
  low, outputs open and `dont_touch` (doc/techsetup.rst, section 3.8):
  the lane 30 groups of 7 cells (2,776 um2, within its 53%), the top 42
  groups of 24 cells, sized for a six-bit register patch (14,784 um2).
  The layout pictures outline every group.
- ECO 1: the RTL and testbench changes are patches in eco/eco1/, applied
  to a copy under build/eco1 (`make eco1-sources`), whose own synthesis is
  `files.synth` of signoff/fulnek_eco1.toml. `flow/eco/eco1.tcl`
  reconnects 45 spares on the base top's routed database, routes only the
  changed nets again while the clock trunk is held, and inserts no cell.
  signoff/fulnek_eco1.toml has the locked top limits, a `[frozen]` table
  on the base top (base layers, ports, pins, pin order, outline, clock
  tree) and the goals of a metal-only change. Run E1 (runs/E1.rst) records
  the patch plan, the seven attempts of the trial and the patched paths'
  timing.

## Release 1.2

Release 1.2 is commit `0fe3a36`, built and signed off at both levels by the
closing run T21 and its `--release` runs (runs/T21.rst). It added the
long-net rules (repeaters, drivers of at least `sg13g2_buf_4`, shared
reset ties) and the estimate's pin term, and met the RC agreement at both
levels. It stays buildable from its commit.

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
T23 of release 1.3 (commit `7ef0a53`, runs/T23.rst; lane L21, base top T23,
top after ECO 1 E2) unless a row names another run. Hand-off figures are
those of the top after ECO 1. Stage figures are the flow's estimates at the
slow corner with 5% derates and 0.26 ns setup uncertainty; after global
route they are the coupling-aware estimate with its pin term
(doc/techsetup.rst, section 3.3). Routed figures come from the sign-off
command's extraction. The top's sign-off figures rest on the lane's
abstract and timing models, and are estimates in that sense; the flat
figures do not. A row whose specification column reads none is not a
target of the specification, and its bound, if any, names its source.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.62 ns (116 MHz) | 8.62 ns in every run | all |
| Setup slack after placement | at least 0.86 ns | lane +0.949 ns, top +1.084 ns | L21, T23 |
| Setup slack after clock tree | at least 0.43 ns | lane +0.898 ns, top +0.634 ns | L21, T23 |
| Setup slack after global route | at least 0.17 ns | lane +0.859 ns, top +0.682 ns | L21, T23 |
| Hold from clock tree synthesis on | met | lane +0.080 ns, top +0.047 ns after the tree (fast) | L21, T23 |
| Lane setup and hold, routed, every corner | met | +0.864 ns and +0.052 ns | L21, `signoff run` |
| Top setup and hold, routed, every corner (lane models) | met | base +0.614 ns and +0.038 ns; after ECO 1 +0.613 ns and +0.035 ns | T23, E2, `signoff run` |
| Slew, capacitance and fanout | met | met at all three configurations | L21, T23, E2, `signoff run` |
| Flat setup and hold, functional mode | met | +0.541 ns (slow), +0.035 ns (fast) | E2, `make flat-timing` |
| Flat setup and hold, shift mode | met | +3.091 ns (slow), +0.035 ns (fast) | E2, `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.492 ns (clk), 1.175 ns (pclk) | E2, `make flat-clock` |
| Clock skew across the hierarchy | at most 0.7 ns | 0.480 ns (clk), 0.170 ns (pclk) | E2, `make flat-clock` |
| Static IR drop | 3% per rail, shared | lane 0.476% plus top 0.030% = 0.506% (VSS) at the workload's activity; 1.508% at the default activity, a stated bound | E2, `make ir-hierarchy` |
| Power at the workload | none | 168.5 mW for the block: top 22.9 mW plus four lanes of 36.2 to 36.5 mW, each from its own netlist (an upper bound) | E2, `make ir-hierarchy` |
| Lane utilization | 53% at the routed database | 52.88%, spares counted | L21, `signoff run` |
| Channels between partitions | at most 30 um | 29.76 um between lanes, 11.34 um to the strip | E2, `make floorplan-routed` |
| Outline | 2:1, fixed at RTL freeze | 4127.04 x 2063.88 um (lane 994.08 x 1553.58 um) | frozen, `goals` |
| RC agreement, setup WNS | within 0.26 ns | lane 0.108 ns apart, top 0.086 ns apart (after ECO 1 0.086 ns) | L21, T23, E2, `make rc-agreement` |
| RC agreement, long nets | 90% within 10% | lane 94.4%, top 90.8%, after ECO 1 90.3% | L21, T23, E2, `make rc-agreement` |
| Drivers of nets over 200 um | none (release 1.2's own rule: no x1 driver) | none at any level (1,024, 3,588 and 3,597 nets) | L21, T23, E2, `make long-nets` |
| ECO 1 in metal only | none (release 1.3's goals: no cell added, removed, moved or resized; at most 520 nets rerouted) | 0, 0, 0, 0; 507 nets rerouted | E2, `signoff run` frozen and goals |
| Timing models against netlist and SPEF | none (the project's own bound: within 20 ps) | top 3.2 ps, lane 15.0 ps | E2, `make views-accuracy` |
| Throughput | at least 3200 bins per 1000 cycles | 3906 | bench `+test=workload` |
| Lane throughput, both streams busy | one bin per cycle | 995 bins per 1000 cycles | lane bench `+case=lane_basic` |
| Lane cells | 16,000 planned | 20,185 logic cells (+26.2%), 27,250 placed with 270 spares | L21 |
| Top cells | 14,000 planned | 14,951 logic cells (+6.8%), 27,419 placed with 1,302 spares; 15,126 in ECO 1's own synthesis | T23, `signoff run` |
| Scan shift through every chain | passes | 4 lane chains and 17 top chains | E2, `make scan-sim` |
| No control output unknown after reset | passes | passes | E2, `make xcheck` |
| Coverage, mutants | 90% lines and branches; 26 and 14 (the sign-off command's bars) | lane 98.8% / 98.1%, 26 and 16; top and ECO 1 99.3% / 98.5%, 28 and 17 | L21, T23, E2, `signoff run` |
| Surviving mutants | a better test or a proof | 1 caught by the run `odd`, 4 proved equivalent, 6 argued equivalent, 3 changing only cycle timing caught by the checks inside the design (runs/M1.rst); ECO 1's configuration has the same survivors | T23, `make formal-mutants`, `make sim-top-internal` |
| Top bench runs, together | none (the sign-off command's aim: under 40 s) | 39.0 s base, 36.1 s ECO 1 (open, see below) | T23, E2, `signoff run` bench |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, with ECO 1's
DONE_COUNT clear), the reference model and its cases, the RTL of both
levels (frozen; ECO 1 is a patch applied to a copy), both testbenches with
a test, proof or argument for every surviving mutant and the checks inside
the design, ECO 1's testbench patch, the constraints per mode and level,
the technology set-up as one make include (flow/techsetup/techsetup.mk,
doc/techsetup.rst) with the RC estimate, the long-net rules and the spare
cells, scan swap and stitching, both levels through routing to GDS, the
lane's routed ECO, the top's clock trunk, H-tree and clock gate balance,
ECO 1 in metal on the spares with its own sign-off configuration, the
hand-off views from the top after ECO 1 and their timing models' accuracy,
the project's own sign-off scripts, the RC agreement and the long-net
probe at three levels, and the stage-margin check, all in `make signoff`,
which signed off the lane, the base top and the top after ECO 1 in T23
with every own step passing. No target of the specification is open. One
row of the project's own stays open in signoff/pending:

- the top bench's runs, against the sign-off command's aim of 40 s for a
  bench's runs together, which is not a target of the specification:
  39.0 s at the base top and 36.1 s with ECO 1's patched bench in T23, but
  44.7 s in T18 and up to 49 s under load with the same bench, after three
  attempts (runs/B1.rst).

CI passed on a clean clone with an empty HOME on commit `f4fc7a5` (the
release commit less ECO 1's committed plan and the rerouted-net bound) in
992 s, beside the closing run, and on `d5b7673`, the release records, in
1436 s beside the release runs.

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
design, bench, coverage and mutant checks at both levels and on ECO 1's
patched copy, the ECO bench's fault run on the unpatched RTL, the top runs with
the checks bound inside the design and their fault run, the lane's flow
through global placement with its constraint, macro and supply checks, the
floorplan and scan check with its bad-input test, and `signoff run --early` at
both levels.

    make signoff

rebuilds both levels from synthesis to GDS (the lane through its routed ECO,
`make lane-final`, then `make top-final`), synthesises ECO 1's patched copy
(`make eco1-sources eco1-synth`), makes ECO 1 on the base top's routed
database (`make eco1-final`), writes the hand-off views from the top after
ECO 1 with `make views` and checks the timing models against netlist and
SPEF (`make views-accuracy`, with its fault run), runs `signoff run` at
`fulnek_lane`, `fulnek` and `fulnek_eco1`, the RC agreement and the
long-net probe at the lane, the base top and the ECO top, each with its
fault run, then the project's own checks on the hand-off: flat timing
across the hierarchy, clock insertion delay and skew, the routed floorplan
figures, IR drop across the hierarchy, the scan shift simulation, the
four-state simulation, the long 1920x1088 run, the top runs with the checks
inside the design (on ECO 1's patched copy), the recorded stage margins,
and the ECO's own checks (`make eco1-fault`, `make eco1-plan-check`),
each with its fault run. It takes about two hours on 15 cores and fails
unless every step passes. The layout pictures are written into
build/pictures, and the views are written before anything is copied into
the checkout, so that their manifest names a clean commit. The last step,
`make records`, copies the pictures into runs/. After a change that moves
the main figures, `make signoff SIGNOFF_RECORD=--record` records them: each
configuration's recorded runs/signoff.csv is kept in
build/own-signoff/records, the committed file is restored at once, and
`make records` merges them into runs/signoff.csv.
Each top scan chain runs from its `scan_in` port through the lane's chain
first, as the RTL wires it, and then through the top's own segment, so the
lanes' inputs keep their RTL nets for the equivalence check.

Other targets are listed by `make help`. The flow writes to build/, which may
be a link to a cache folder.
