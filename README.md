# Fulnek-ED

Fulnek-ED is a four-lane wavelet subband arithmetic decoder for an intra-only,
Dirac-style picture format, built on IHP SG13G2 for 116 MHz (8.62 ns) at the
slow corner. The top level `fulnek` reads picture headers and slice bytes over
a 64-bit AXI4 read master and writes decoded coefficients over a 64-bit AXI4
write master. Its four lanes are one hardened partition, `fulnek_lane`, placed
four times. Each lane holds two decode streams that share one two-stage binary
arithmetic decoder. Software queues pictures over APB3 on its own clock.

![Placed top level, run T5](runs/fulnek_place.png)

The design is **not signed off**. It is at the placed trial netlist: both
levels are synthesized at full size with all 16 SRAMs and placed on the
designed floorplan. Clock trees, routing, GDS and a whole sign-off run are
still open (section "Status").

## Targets and results

The table gives each target of the specification against the latest
measurement and the run that gave it. Placement figures are at the slow
corner with ideal clocks, scan flops, clock gates, 5% derates and 0.26 ns
setup uncertainty. The top's figures rest on the lane's placed abstract, so
they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.62 ns (116 MHz) | 8.62 ns in every run | all |
| Setup slack after placement, lane | at least 0.86 ns | +0.505 ns (miss) | flow L4 |
| Setup slack after placement, top | at least 0.86 ns | +1.098 ns | flow T5 |
| Setup slack after clock tree, lane | at least 0.43 ns | +0.19 ns (miss) | flow L4 |
| Setup slack after global route | at least 0.17 ns | global route fails (2,025 overflow over the parent store) | flow L4 |
| Hold from clock tree synthesis on | met | not run | |
| Throughput | at least 3200 bins per 1000 cycles | 3906 | bench `+test=workload` |
| Lane throughput, both streams busy | one bin per cycle | 995 bins per 1000 cycles | lane bench `+case=lane_basic` |
| Lane cells at first synthesis | 16,000 planned | 19,326 (+20.8%) | flow L1 |
| Top cells at first synthesis | 14,000 planned | 15,022 (+7.3%) | flow T4 |
| Lane utilization | 53% at the routed database | 51.0% placed, 56.0% after the clock tree | flow L4 |
| Outline | 2:1 | 4006.08 x 2003.40 um (lane 963.84 x 1493.10 um) | flow T5 |
| Channels between partitions | at most 30 um | 29.76 um | flow T5 |
| Clock insertion / skew | at most 5.1 / 0.7 ns | not run | |
| Static IR drop | 2.0% lane, 1.0% top | not run | |
| RC agreement after global route | WNS within 0.26 ns, 90% of long nets within 10% | not run | |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the reference
model and its cases, the RTL of both levels, both testbenches, the
constraints per mode and level, the technology set-up, scan swap and
stitching, and both levels through placement. Open, with their figures in
signoff/pending:

- the lane misses the 0.86 ns placement margin by 0.36 ns and the 0.43 ns
  clock-tree margin by 0.24 ns, and its global route overflows over the
  parent store (runs/L4.rst);
- the top testbench's runs take about 42 s together, over the 40 s budget;
- clock trunk and H-tree, routing, antenna repair, GDS, abstracts from routed
  data and the whole `signoff run` of both levels;
- the RC fit to extraction and its two agreement checks;
- flat timing across the hierarchy, clock insertion and skew, and IR drop.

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
design, bench and mutant checks at both levels, the lane's flow through global
placement with its constraint, macro and supply checks, the floorplan and scan
check with its bad-input test, and `signoff run --early` at both levels.

Other targets are listed by `make help`. The flow writes to build/, which may
be a link to a cache folder.
