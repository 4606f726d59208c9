# Fulnek-ED

Fulnek-ED is a four-lane wavelet subband arithmetic decoder for an intra-only,
Dirac-style picture format, built on IHP SG13G2 for 116 MHz (8.62 ns) at the
slow corner. The top level `fulnek` reads picture headers and slice bytes over
a 64-bit AXI4 read master and writes decoded coefficients over a 64-bit AXI4
write master. Its four lanes are one hardened partition, `fulnek_lane`, placed
four times. Each lane holds two decode streams that share one two-stage binary
arithmetic decoder. Software queues pictures over APB3 on its own clock.

![Routed top level, closing run T25](runs/fulnek_final.png)

## Release 1.4

Release 1.4 is commit `2268af1`. It mends two faults of release 1.3.

- The AXI4 write master held `m_axi_wvalid` low until its burst's address
  had been accepted, which AXI4 forbids (ARM IHI 0022, section A3.3.1).
  With a write slave that asserts `m_axi_awready` only together with
  `m_axi_wvalid`, the block hung on its first burst. `m_axi_wvalid` is now
  the write data FIFO's non-empty flag, and the beats keep the order of
  their addresses (doc/interface.rst, section 4.2). The top bench's run
  `data_first` uses such a slave, and `make sim-top-awready-fault` shows
  that it fails on the old RTL. The read master had no such dependency.
- The RC agreement judged each long net's stage delay, in which the
  driver's own delay hid the wire's error. It now judges the net delay,
  from the driver's output pin to the latest load pin (specification,
  section 8.5). Judged so, the agreement is missed at both levels (see
  Status).

The top is laid out again from RTL that carries both the write master's fix
and ECO 1's DONE_COUNT clear of release 1.3, so the hand-off is the top
`fulnek` itself. ECO 1's patches, scripts, make files and sign-off
configuration stay in eco/eco1/, outside `make` and CI. They run at commit
`7ef0a53`, the commit of release 1.3. The lane is unchanged: its final
DEF equals release 1.3's byte for byte.

One `make signoff SIGNOFF_RECORD=--record` from a clean checkout of it
(closing run T25, runs/T25.rst) built the lane (L23) and the top (T25) to
GDS, wrote the hand-off views, ran the sign-off command at `fulnek_lane`
and `fulnek`, and every own check with its fault runs.

- `fulnek_lane` (L23) ends its whole `signoff run` in **SIGNOFF PASS** (29
  checks passed), and its `--release` run too (30 passed).
- `fulnek` (T25) ends its whole `signoff run` in **SIGNOFF PASS** (30
  checks passed), and its `--release` run too (31 passed).
- Two own checks miss, so the block is **not signed off** by this run, and
  item 7 of the requirements is not met: the RC agreement on net delay at
  both levels, and the long-net driver rule at the top (one net). The run's
  summary reads `signoff: FAIL, rc-agreement long-nets` (8,313 s on 15
  cores). Every other own step passed, and every fault run was caught.
- The views' manifest names the clean commit `2268af1` and the top's flow
  variant `main`.

## Release 1.3

Release 1.3 is commit `7ef0a53`, built and signed off at both levels and
on the top after ECO 1 (`fulnek_eco1`) by the closing run T23
(runs/T23.rst). It added spare cells at both levels and ECO 1, a write to
DONE_COUNT that clears it, in metal on the base top's spares (runs/E1.rst).
Its RC agreement judged stage delay (lane 94.4%, top 90.8%, after ECO 1
90.3%), which release 1.4 no longer counts as met. It stays buildable from
its commit, ECO 1 included.

## Release 1.2

Release 1.2 is commit `0fe3a36`, built and signed off at both levels by the
closing run T21 and its `--release` runs (runs/T21.rst). It added the
long-net rules (repeaters, drivers of at least `sg13g2_buf_4`, shared
reset ties) and the estimate's pin term. It stays buildable from its
commit.

## Release 1.1

Release 1.1 is commit `18ff32a`, built and signed off at both levels by the
closing run T18 and its `--release` runs (runs/T18.rst). It added the
coupling term of the global-route estimate, the IR and power analysis at
the workload's activity, and the checks inside the design for the last
mutant survivors to release 1.0. It stays buildable from its commit.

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
T25 of release 1.4 (commit `2268af1`, runs/T25.rst; lane L23, top T25)
unless a row names another run. Stage figures are the flow's estimates at
the slow corner with 5% derates and 0.26 ns setup uncertainty; after global
route they are the coupling-aware estimate with its pin term
(doc/techsetup.rst, section 3.3). Routed figures come from the sign-off
command's extraction. The top's sign-off figures rest on the lane's
abstract and timing models, and are estimates in that sense; the flat
figures do not. A row whose specification column reads none is not a
target of the specification, and its bound, if any, names its source.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.62 ns (116 MHz) | 8.62 ns in every run | all |
| Setup slack after placement | at least 0.86 ns | lane +0.949 ns, top +1.081 ns | L23, T25 |
| Setup slack after clock tree | at least 0.43 ns | lane +0.898 ns, top +0.762 ns | L23, T25 |
| Setup slack after global route | at least 0.17 ns | lane +0.859 ns, top +0.763 ns | L23, T25 |
| Hold from clock tree synthesis on | met | lane +0.080 ns, top +0.058 ns after the tree (fast) | L23, T25 |
| Lane setup and hold, routed, every corner | met | +0.864 ns and +0.052 ns | L23, `signoff run` |
| Top setup and hold, routed, every corner (lane models) | met | +0.725 ns and +0.029 ns | T25, `signoff run` |
| Slew, capacitance and fanout | met | met at both levels | L23, T25, `signoff run` |
| Flat setup and hold, functional mode | met | +0.679 ns (slow), +0.029 ns (fast) | T25, `make flat-timing` |
| Flat setup and hold, shift mode | met | +3.023 ns (slow), +0.029 ns (fast) | T25, `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.148 ns (clk), 1.151 ns (pclk) | T25, `make flat-clock` |
| Clock skew across the hierarchy | at most 0.7 ns | 0.484 ns (clk), 0.156 ns (pclk) | T25, `make flat-clock` |
| Static IR drop | 3% per rail, shared | lane 0.476% plus top 0.030% = 0.506% (VSS) at the workload's activity; 1.508% at the default activity, a stated bound | T25, `make ir-hierarchy` |
| Power at the workload | none | 168.2 mW for the block: top 22.6 mW plus four lanes of 36.2 to 36.5 mW, each from its own netlist (an upper bound) | T25, `make ir-hierarchy` |
| Lane utilization | 53% at the routed database | 52.88%, spares counted | L23, `signoff run` |
| Channels between partitions | at most 30 um | 29.76 um between lanes, 11.34 um to the strip | T25, `make floorplan-routed` |
| Outline | 2:1, fixed at RTL freeze | 4127.04 x 2063.88 um (lane 994.08 x 1553.58 um) | T25, `make floorplan-routed` |
| RC agreement, setup WNS | within 0.26 ns | lane 0.108 ns apart, top 0.119 ns apart | L23, T25, `make rc-agreement` |
| RC agreement, long nets, net delay | 90% within 10% | **not met**: lane 22.7% (232 of 1,022), top 21.1% (767 of 3,628); the estimate's net delays are about 20% low (see Status) | L23, T25, `make rc-agreement` |
| Drivers of nets over 200 um | none (release 1.2's own rule: no x1 driver) | **missed at the top**: 1 of 3,628 nets (net8189, 200.5 um); lane none of 1,024 | L23, T25, `make long-nets` |
| Timing models against netlist and SPEF | none (the project's own bound: within 20 ps) | top 4.6 ps, lane 15.0 ps | T25, `make views-accuracy` |
| Throughput | at least 3200 bins per 1000 cycles | 3906 | bench `+test=workload` |
| Lane throughput, both streams busy | one bin per cycle | 995 bins per 1000 cycles | lane bench `+case=lane_basic` |
| Lane cells | 16,000 planned | 20,185 logic cells (+26.2%), 27,250 placed with 270 spares | L23 |
| Top cells | 14,000 planned | 15,031 logic cells (+7.4%), 27,238 placed with 1,302 spares | T25, `signoff run` |
| Scan shift through every chain | passes | 4 lane chains and 17 top chains | T25, `make scan-sim` |
| No control output unknown after reset | passes | passes | T25, `make xcheck` |
| AXI4 write channel with a slave that waits for WVALID | completes (AXI4, section A3.3.1) | run `data_first` passes; fails on the old write master (`make sim-top-awready-fault`) | T25, `make sim-top-internal`, CI |
| Coverage, mutants | 90% lines and branches; 26 and 14 (the sign-off command's bars) | lane 98.8% / 98.1%, 26 and 16; top 99.3% / 98.5%, 28 and 17 | L23, T25, `signoff run` |
| Surviving mutants | a better test or a proof | 1 caught by the run `odd`, 4 proved equivalent, 6 argued equivalent, 3 changing only cycle timing caught by the checks inside the design (runs/M1.rst) | T25, `make formal-mutants`, `make sim-top-internal` |
| Top bench runs, together | none (the sign-off command's aim: under 40 s) | 49 s (open, see below) | T25, `signoff run` bench |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the reference
model and its cases, the RTL of both levels with the DONE_COUNT clear and
the write master's fix, both testbenches with a test, proof or argument for
every surviving mutant and the checks inside the design, the constraints
per mode and level, the technology set-up as one make include
(flow/techsetup/techsetup.mk, doc/techsetup.rst) with the RC estimate, the
long-net rules and the spare cells, scan swap and stitching, both levels
through routing to GDS, the lane's routed ECO, the top's clock trunk,
H-tree and clock gate balance, the hand-off views and their timing models'
accuracy, the project's own sign-off scripts, and the stage-margin check,
all in `make signoff`. The sign-off command passes at both levels in T25.
The block is not signed off, because two own checks miss. Three rows stand
in signoff/pending:

- The RC agreement on long nets (requirements item 7, specification
  section 8.5), judged on net delay: 22.7% of the lane's and 21.1% of the
  top's nets over 200 um within 10%, against 90%. The setup WNS agrees
  (0.108 and 0.119 ns apart, limit 0.26 ns). The estimate's net delays are
  low by a median of 18.6% and 21.1%. On the lane its resistance from the
  driver to the latest load is 12.1% low while each net's total agrees, its
  capacitance is 11 to 21% low on strongly coupled nets, and its own
  Steiner tree places resistance and capacitance differently from the
  routed net, so that even exact path resistance and capacitance per net
  would put only 73.1% within 10% (runs/RC4.rst). No table value can meet
  the limit, so the per-layer and via tables are handed over as they are,
  with this figure.
- The long-net driver rule at the top: one net (net8189, 200.5 um) keeps an
  x1 driver, because legalization after the rule's last pass moved its
  loads apart and the top has no pass on routed length (runs/T25.rst).
  This rule is the project's own, not a target of the specification.
- The top bench's runs, against the sign-off command's aim of 40 s: 49 s
  in T25 beside the own checks, 39.0 s in T23; the figure follows the
  machine's load (runs/B1.rst). This is not a target of the specification.

ECO 1 of release 1.3 (eco/eco1/: its RTL and testbench patches, spare plan,
scripts, make files and sign-off configuration) is no longer needed, since
the RTL carries its change. Its files stay in the tree outside `make` and
CI, and run at commit `7ef0a53`.

CI passed on a clean clone with an empty HOME on commit `d7fa3d5` (the
release commit plus run records) in 807 s, beside the closing run, and on
`904c8b2`, the release records, in 1112 s beside the release runs.

## RTL freeze

The RTL was frozen at commit `ff88527`, with the die outline of 4127.04 x
2063.88 um and the lane outline of 994.08 x 1553.58 um (specification,
section 9). A later RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason. Two have been
made: the DONE_COUNT clear (release 1.3, first as ECO 1) and the write
master's WVALID (release 1.4, review item R18).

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
the checks bound inside the design and their fault run, the fault run of the
run `data_first` on the old write master, the lane's flow through global
placement with its constraint, macro and supply checks, the floorplan and
scan check with its bad-input test, and `signoff run --early` at both
levels.

    make signoff

rebuilds both levels from synthesis to GDS (the lane through its routed ECO,
`make lane-final`, then `make top-final`), writes the hand-off views with
`make views` and checks the timing models against netlist and SPEF (`make
views-accuracy`, with its fault run), runs `signoff run` at `fulnek_lane`
and `fulnek`, the RC agreement and the long-net probe at both levels, each
with its fault runs, then the project's own checks: flat timing across the
hierarchy, clock insertion delay and skew, the routed floorplan figures, IR
drop across the hierarchy, the scan shift simulation, the four-state
simulation, the long 1920x1088 run, the top runs with the checks inside the
design, and the recorded stage margins, each with its fault run. It takes
about two hours on 15 cores and fails unless every step passes. The layout
pictures are written into build/pictures, and the views are written before
anything is copied into the checkout, so that their manifest names a clean
commit. The last step, `make records`, copies the pictures into runs/. After
a change that moves the main figures, `make signoff SIGNOFF_RECORD=--record`
records them: each configuration's recorded runs/signoff.csv is kept in
build/own-signoff/records, the committed file is restored at once, and
`make records` merges them into runs/signoff.csv.
Each top scan chain runs from its `scan_in` port through the lane's chain
first, as the RTL wires it, and then through the top's own segment, so the
lanes' inputs keep their RTL nets for the equivalence check.

Other targets are listed by `make help`. The flow writes to build/, which may
be a link to a cache folder.
