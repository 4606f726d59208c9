# Fulnek-ED

Fulnek-ED is a four-lane wavelet subband arithmetic decoder for an intra-only,
Dirac-style picture format, built on IHP SG13G2 for 116 MHz (8.62 ns) at the
slow corner. The top level `fulnek` reads picture headers and slice bytes over
a 64-bit AXI4 read master and writes decoded coefficients over a 64-bit AXI4
write master. Its four lanes are one hardened partition, `fulnek_lane`, placed
four times. Each lane holds two decode streams that share one two-stage binary
arithmetic decoder. Software queues pictures over APB3 on its own clock.

![Routed top level, run T11](runs/fulnek_final.png)

The design is **not signed off** yet, because three targets that the
project's own scripts measure are missed. They stand in signoff/pending
with their figures: the lane's setup margin after global routing, the
net-delay agreement of the global-route estimate with extraction, and the
top bench's run time (54 s against 40 s). Both levels pass the sign-off
command. The lane (flow run L9, through its routed ECO) and the top (flow
run T11, on L9's views and GDS) each end their whole `signoff run` in
SIGNOFF PASS, in both modes and every corner (runs/signoff.rst). Flat
timing, clock insertion and skew, IR drop, the routed floorplan, the scan
shift and the four-state simulation pass across the hierarchy. `make
signoff` from a clean checkout built both levels to GDS and is recorded
with T11 in runs/T10.rst. The RTL is frozen (specification, section 9).

## Targets and results

The table gives each target of the specification against the latest
measurement and the run that gave it (runs/runs.rst). Stage figures are ORFS
estimates at the slow corner with 5% derates and 0.26 ns setup uncertainty.
Routed figures come from the sign-off command's extraction. The top's figures
rest on the lane's abstract and timing views. Figures of L9 were made with
the scripts of commit `5bec231` (runs/L9.rst, runs/T10.rst) and those of
T11 with commit `ff9a01a` (runs/T10.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.62 ns (116 MHz) | 8.62 ns in every run | all |
| Setup slack after placement | at least 0.86 ns | lane +0.986 ns, top +1.089 ns | L9, T11 |
| Setup slack after clock tree | at least 0.43 ns | lane +0.634 ns, top +0.679 ns | L9, T11 |
| Setup slack after global route | at least 0.17 ns | lane +0.132 ns (miss), top +0.230 ns | L9, T11 |
| Hold from clock tree synthesis on | met | lane +0.080 ns, top +0.074 ns after the tree (fast) | L9, T11 |
| Lane setup and hold, routed, every corner | met | +0.057 ns and +0.056 ns | L9 ECO, `signoff run` |
| Top setup and hold, routed, every corner (lane views) | met | +0.441 ns and +0.056 ns | T11, `signoff run` |
| Flat setup and hold, functional mode | met | +0.057 ns (slow), +0.056 ns (fast) | T11 on L9, `make flat-timing` |
| Flat setup and hold, shift mode | met | +1.793 ns (slow), +0.056 ns (fast) | T11 on L9, `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | 4.212 ns (clk), 1.150 ns (pclk) | T11 on L9, `make flat-clock` |
| Clock skew across the hierarchy | at most 0.7 ns | 0.672 ns (clk), 0.167 ns (pclk) | T11 on L9, `make flat-clock` |
| Static IR drop | 3% per rail, shared | lane 1.133% (VSS) plus top 0.087% = 1.221% | T11 on L9, `make ir-hierarchy` |
| Lane utilization | 53% at the routed database | 52.83% | L9 ECO, `signoff run` |
| Channels between partitions | at most 30 um | 29.76 um between lanes, 11.34 um to the strip | T11, `make floorplan-routed` |
| Outline | 2:1, fixed at RTL freeze | 4127.04 x 2063.88 um (lane 994.08 x 1553.58 um) | frozen |
| RC agreement, setup WNS | within 0.26 ns | 0.196 ns apart | L9, `make rc-agreement` |
| RC agreement, long nets | 90% within 10% | 70.8% (miss) | L9, `make rc-agreement` |
| Throughput | at least 3200 bins per 1000 cycles | 3906 | bench `+test=workload` |
| Lane throughput, both streams busy | one bin per cycle | 995 bins per 1000 cycles | lane bench `+case=lane_basic` |
| Lane cells | 16,000 planned | 20,185 logic cells (+26.2%), 28,515 routed | L9 |
| Top cells | 14,000 planned | 14,951 logic cells (+6.8%), 24,345 placed | T11, `signoff run` |
| Scan shift through every chain | passes | 4 lane chains and 17 top chains | `make scan-sim` on L9 and T11 |
| No control output unknown after reset | passes | passes | `make xcheck` |
| Coverage, mutants | 90% lines and branches; 26 and 14 | lane 98.8% / 98.1%, 26 and 16; top 99.3% / 98.5%, 28 and 16 | `signoff run` |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the reference
model and its cases, the RTL of both levels (frozen), both testbenches, the
constraints per mode and level, the technology set-up with the fitted layer
RC, scan swap and stitching, the lane floorplan after its review
(doc/design_review.rst, section 3), both levels through routing to GDS, the
lane's routed ECO, the top's clock trunk and H-tree, the project's own
sign-off scripts (`make signoff-own`), and a whole `signoff run` ending in
SIGNOFF PASS at each level. Open, with their figures in signoff/pending:

- the lane's setup slack after global routing, +0.132 ns against the
  0.17 ns stage margin (L9); the routed lane passes after its ECO;
- the global-route estimate's net delays against extraction: 70.8% of long
  nets within 10%, against 90% (L9); its setup WNS agrees;
- the top bench's runs take 54 s together on a quiet machine, against 40 s;
- CI takes about 30 to 39 minutes against the 20-minute aim.

## RTL freeze

The RTL under rtl/ is frozen as it stands at commit `ff88527`, with the die
outline of 4127.04 x 2063.88 um and the lane outline of 994.08 x 1553.58 um
(specification, section 9). A later RTL change needs a reason from a report,
a review finding or a failing test, and its commit names that reason.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review table, integration notes |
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
`make lane-final`, then `make top-final`), runs `signoff run` on each level,
then the project's own checks: flat timing across the hierarchy, clock
insertion delay and skew, the routed floorplan figures, IR drop across the
hierarchy, the scan shift simulation, the four-state simulation and the long
1920x1088 run, each with its fault run. It takes hours and fails unless every
step passes. Each top scan chain runs from its `scan_in` port through the
lane's chain first, as the RTL wires it, and then through the top's own
segment, so the lanes' inputs keep their RTL nets for the equivalence check.

Other targets are listed by `make help`. The flow writes to build/, which may
be a link to a cache folder.
