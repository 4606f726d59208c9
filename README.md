# Fulnek-ED

Fulnek-ED is a four-lane wavelet subband arithmetic decoder for an intra-only,
Dirac-style picture format, built on IHP SG13G2 for 116 MHz (8.62 ns) at the
slow corner. The top level `fulnek` reads picture headers and slice bytes over
a 64-bit AXI4 read master and writes decoded coefficients over a 64-bit AXI4
write master. Its four lanes are one hardened partition, `fulnek_lane`, placed
four times. Each lane holds two decode streams that share one two-stage binary
arithmetic decoder. Software queues pictures over APB3 on its own clock.

![Routed top level, closing run T26](runs/fulnek_final.png)

## Release 1.5

Release 1.5 is commit `0a5884f`. It mends antenna faults of release 1.4
that the sign-off command does not see.

- On the top's GDS of release 1.4, with the lanes and SRAMs merged in, two
  input nets of the 256x64 SRAM of packer 1
  (`g_packer[1].u_packer.u_sram.u_macro`), whose gates lie among its
  address inputs, broke the technology LEF's antenna rule from Metal4 on, at cumulative ratios of 218.6 and 203.4
  against 200. The new check below measured them on a rebuild of commit
  `c7c5174`, whose top DEF equals T25's byte for byte (SHA-1 `ece2bc58`).
  `check_antennas` passed them, since it judges an SRAM by its LEF. Every
  SRAM input that logic drives now gets an `sg13g2_antennanp` beside its
  pin before global routing, at both levels: 167 in each lane and 306 at
  the top, beside the 571 that the top already put at the lane edges
  (flow/common/sram_diodes.tcl).
- `make antenna-gds` runs the kit's antenna deck on each level's merged
  GDS, in a copy made stricter at run time so that a diode or driver
  counts only from the metal that joins it (doc/techsetup.rst, section
  3.9). It stands in for the sign-off command's antenna check, which a row
  of signoff/pending states as a 'tool:' item. Its fault run
  (`make antenna-gds-fault`, in CI too) must catch an inverter with a
  long wire and one whose driver only Metal3 joins, which the kit's own
  deck passes, and must pass a third with a diode.

One `make signoff SIGNOFF_RECORD=--record` from a clean checkout of it
(closing run T26, runs/T26.rst) built the lane (L24) and the top (T26) to
GDS, wrote the hand-off views, ran the sign-off command at `fulnek_lane`
and `fulnek`, and every own check with its fault runs.

- `fulnek_lane` (L24) ends its whole `signoff run` in **SIGNOFF PASS** (29
  checks passed), and its `--release` run too (30 passed).
- `fulnek` (T26) ends its whole `signoff run` in **SIGNOFF PASS** (30
  checks passed), and its `--release` run too (31 passed).
- `make antenna-gds` finds no gate over the limit on either level's GDS.
- One own check misses, so the block is **not signed off** by this run,
  and item 7 of the requirements is not met: the RC agreement on net delay
  at both levels. The run's summary reads `signoff: FAIL, rc-agreement`
  (14,694 s on 15 cores, with other work beside it). Every other own step
  passed, and every fault run was caught. The long-net driver rule, which
  missed at the top in T25, passes in this layout (see Status).
- The views' manifest names the clean commit `0a5884f` and the top's flow
  variant `main`.

## Release 1.4

Release 1.4 is commit `2268af1`, built by the closing run T25, whose
`signoff run` and `--release` runs passed at both levels while two own
checks missed (runs/T25.rst). It mended two
faults of release 1.3: the AXI4 write master held `m_axi_wvalid` low until
its burst's address had been accepted, which AXI4 forbids (ARM IHI 0022,
section A3.3.1), and the RC agreement judged each long net's stage delay,
in which the driver's own delay hid the wire's error. It judges the net
delay since (specification, section 8.5). The top was laid out again from
RTL that carries both the write master's fix and ECO 1's DONE_COUNT clear
of release 1.3, so the hand-off is the top `fulnek` itself. ECO 1's
patches, scripts, make files and sign-off configuration stay in eco/eco1/,
outside `make` and CI, and run at commit `7ef0a53`. On release 1.4's top
GDS two SRAM input nets break the antenna rule (see release 1.5). It
stays buildable from its commit.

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
T26 of release 1.5 (commit `0a5884f`, runs/T26.rst; lane L24, top T26)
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
| Setup slack after placement | at least 0.86 ns | lane +0.949 ns, top +1.073 ns | L24, T26 |
| Setup slack after clock tree | at least 0.43 ns | lane +0.898 ns, top +0.674 ns | L24, T26 |
| Setup slack after global route | at least 0.17 ns | lane +0.859 ns, top +0.616 ns | L24, T26 |
| Hold from clock tree synthesis on | met | lane +0.080 ns, top +0.068 ns after the tree (fast) | L24, T26 |
| Lane setup and hold, routed, every corner | met | +0.879 ns and +0.048 ns | L24, `signoff run` |
| Top setup and hold, routed, every corner (lane models) | met | +0.613 ns and +0.040 ns | T26, `signoff run` |
| Slew, capacitance and fanout | met | met at both levels | L24, T26, `signoff run` |
| Flat setup and hold, functional mode | met | +0.581 ns (slow), +0.040 ns (fast) | T26, `make flat-timing` |
| Flat setup and hold, shift mode | met | +2.912 ns (slow), +0.040 ns (fast) | T26, `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.121 ns (clk), 1.167 ns (pclk) | T26, `make flat-clock` |
| Clock skew across the hierarchy | at most 0.7 ns | 0.497 ns (clk), 0.175 ns (pclk) | T26, `make flat-clock` |
| Static IR drop | 3% per rail, shared | lane 0.476% plus top 0.030% = 0.506% (VSS) at the workload's activity; 1.508% at the default activity, a stated bound | T26, `make ir-hierarchy` |
| Power at the workload | none | 168.0 mW for the block: top 22.4 mW plus four lanes of 36.3 to 36.5 mW, each from its own netlist (an upper bound) | T26, `make ir-hierarchy` |
| Lane utilization | 53% at the routed database | 52.94%, spares and the 167 SRAM diodes counted | L24, `signoff run`, `make floorplan-routed` |
| Channels between partitions | at most 30 um | 29.76 um between lanes, 11.34 um to the strip | T26, `make floorplan-routed` |
| Outline | 2:1, fixed at RTL freeze | 4127.04 x 2063.88 um (lane 994.08 x 1553.58 um) | T26, `make floorplan-routed` |
| RC agreement, setup WNS | within 0.26 ns | lane 0.091 ns apart, top 0.085 ns apart | L24, T26, `make rc-agreement` |
| RC agreement, long nets, net delay | 90% within 10% | **not met**: lane 24.7% (252 of 1,022), top 18.5% (665 of 3,585); the estimate's net delays are about 20% low (see Status) | L24, T26, `make rc-agreement` |
| Drivers of nets over 200 um | none (release 1.2's own rule: no x1 driver) | none of 3,585 at the top and none of 1,024 in the lane; the top has no pass on routed length (see Status) | L24, T26, `make long-nets` |
| Antenna ratio on the merged GDS | the technology LEF's 200 (metal) and 20 (via), cumulative | no gate over either limit at both levels; 2 nets at 218.6 and 203.4 on release 1.4's top | L24, T26, `make antenna-gds` (runs/T26.rst, section 4) |
| Timing models against netlist and SPEF | none (the project's own bound: within 20 ps) | top 8.2 ps, lane 15.1 ps | T26, `make views-accuracy` |
| Throughput | at least 3200 bins per 1000 cycles | 3906 | bench `+test=workload` |
| Lane throughput, both streams busy | one bin per cycle | 995 bins per 1000 cycles | lane bench `+case=lane_basic` |
| Lane cells | 16,000 planned | 20,185 logic cells (+26.2%), 27,420 placed with 270 spares | L24 |
| Top cells | 14,000 planned | 15,031 logic cells (+7.4%), 27,521 placed with 1,302 spares | T26, `signoff run` |
| Scan shift through every chain | passes | 4 lane chains and 17 top chains | T26, `make scan-sim` |
| No control output unknown after reset | passes | passes | T26, `make xcheck` |
| AXI4 write channel with a slave that waits for WVALID | completes (AXI4, section A3.3.1) | run `data_first` passes; fails on the old write master (`make sim-top-awready-fault`) | T26, `make sim-top-internal`, CI |
| Coverage, mutants | 90% lines and branches; 26 and 14 (the sign-off command's bars) | lane 98.8% / 98.1%, 26 and 16; top 99.3% / 98.5%, 28 and 17 | L24, T26, `signoff run` |
| Surviving mutants | a better test or a proof | 1 caught by the run `odd`, 4 proved equivalent, 6 argued equivalent, 3 changing only cycle timing caught by the checks inside the design (runs/M1.rst) | T26, `make formal-mutants`, `make sim-top-internal` |
| Top bench runs, together | none (the sign-off command's aim: under 40 s) | 80 s beside other work (open, see below) | T26, `signoff run` bench |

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
all in `make signoff`, with the antenna diodes at the SRAM inputs and the
antenna check on the merged GDS. The sign-off command passes at both levels
in T26. The block is not signed off, because one own check misses. Three
rows stand in signoff/pending:

- The RC agreement on long nets (requirements item 7, specification
  section 8.5), judged on net delay: 24.7% of the lane's and 18.5% of the
  top's nets over 200 um within 10% in T26, against 90%. The setup WNS
  agrees (0.091 and 0.085 ns apart, limit 0.26 ns). In T25 the estimate's
  net delays were low by a median of 18.6% (lane) and 21.1% (top). On the
  lane its resistance from the driver to the latest load is 12.1% low
  while each net's total agrees, its capacitance is 11 to 21% low on
  strongly coupled nets, and its own Steiner tree places resistance and
  capacitance differently from the routed net, so that even exact path
  resistance and capacitance per net would put only 73.1% within 10%
  (runs/RC4.rst). No table value can meet the limit, so the per-layer and
  via tables are handed over as they are, with this figure.
- The sign-off command's antenna check (a 'tool:' row): it runs
  `check_antennas` on the database, which sees of a lane or an SRAM only
  what its LEF states, and it passed release 1.4's top, whose GDS has two
  nets over the limit. `make antenna-gds` stands in for it: the kit's
  antenna deck, made stricter at run time, on each level's merged GDS
  (doc/techsetup.rst, section 3.9). It finds no gate over the limit in
  T26.
- The top bench's runs, against the sign-off command's aim of 40 s: 80 s
  in T26 beside the own checks, the antenna deck and CI, 49 s in T25 and
  39.0 s in T23; the figure follows the machine's load (runs/B1.rst). This
  is not a target of the specification.

The long-net driver rule passes at both levels in T26, so its row of
release 1.4 is gone. The top still has no pass on routed length, such as
the lane's routed ECO, so a net that the legalization after the rule's
last pass stretches (net8189 in T25, runs/T25.rst) can miss it again in
another layout.

Weaknesses of the antenna work, left as they are (runs/T26.rst, section
7): the check reads 218.6 where an earlier reading of the same GDS gave
221 for the net of `A_ADDR[4]`, unexplained; SRAM inputs tied to a constant rest on their
tie cells, which the check judges but the flow does not enforce; and the
SRAM diode procedure is a block hook in flow/common, which a next block
copies beside flow/techsetup.

ECO 1 of release 1.3 (eco/eco1/: its RTL and testbench patches, spare plan,
scripts, make files and sign-off configuration) is no longer needed, since
the RTL carries its change. Its files stay in the tree outside `make` and
CI, and run at commit `7ef0a53`.

CI passed on a clean clone with an empty HOME on commit `0a5884f`, the
release commit, in 1027 s beside the closing run, and on `55fca7b`, the
run's records, in 1460 s beside the release runs.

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
scan check with its bad-input test, `signoff run --early` at both levels,
and the fault run of the antenna check on the GDS.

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
design, the recorded stage margins and the antenna deck on both levels'
GDS (`make antenna-gds`), each with its fault run. It took 8,313 s on 15
cores in T25 and 14,694 s in T26 with other work beside it, and fails
unless every step passes. The layout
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
