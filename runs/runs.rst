.. ==================================================================
.. runs.rst
.. Flow runs of the lane and the top
.. ==================================================================

=========================================
Fulnek-ED flow runs
=========================================

1 Runs
======

Each run is an ORFS flow variant under ``build/flow/<level>``, named in the
first column. Runs up to L5 and T5 were taken through placement only. Timing
is at the slow corner with 5% derates and 0.26 ns setup uncertainty, on the
technology set-up's layer RC, with ideal clocks at placement and the built
tree after it. Routed rows give sign-off's extraction
(``signoff run``) for the lane, and for the top the ORFS final report up
to T7g and sign-off's extraction from T8 on. Before L6 the overflow is the
placer's RUDY estimate, and from L6 on the global router's overflowing edges.
The DRC column counts sign-off's DRC items on a routed lane and the
router's violations on the top. The top reads the lane through its abstract
and the per-corner timing views of the lane run named in the second column,
so its figures are estimates. L6's routed WNS is the shift mode's, with
``scan_en`` unbuffered; its functional setup and hold passed.

The table gives the figures of every run.

=====  ======  =========  ========  ========  ========  =========  ========  =====  ======  =========  =====
Run    Lane    Stage      WNS slow  TNS slow  WNS fast  Hold WNS   Overflow  DRC    Cells   Area um2   Util
=====  ======  =========  ========  ========  ========  =========  ========  =====  ======  =========  =====
L1     own     placed     +0.575    0.000     +3.883    -0.536     10.1%     n/a    24,852  427,698    51.2%
L2     own     placed     +0.589    0.000     +3.812    -0.477     10.0%     n/a    25,030  429,209    51.3%
L3     own     placed     +0.589    0.000     +3.812    -0.477     10.0%     n/a    25,030  429,209    51.3%
T1     L1      placed     -0.392    -1.319    +1.865    -4.705     64.6%     n/a    18,726  422,893    83.1%
T2     L1      placed     +0.889    0.000     +3.150    -2.262     64.7%     n/a    18,751  423,076    83.1%
T3     L2      placed     +0.884    0.000     +3.136    -2.197     64.7%     n/a    18,720  422,753    83.1%
T4     main    placed     +0.884    0.000     +3.136    -2.197     64.7%     n/a    18,720  422,753    83.1%
L4     own     placed     +0.505    0.000     +3.926    -0.469     n/a       n/a    24,987  427,865    51.0%
L4     own     cts        +0.19     0.000     n/a       n/a        n/a       n/a    27,052  496,053    56.0%
L4     own     grt fail   n/a       n/a       n/a       n/a        2,025     n/a    27,052  496,053    56.0%
T5     L4      placed     +1.098    0.000     +3.231    -2.190     n/a       n/a    18,702  422,577    83.0%
L5     own     placed     -0.338    -6.528    +4.006    -0.462     n/a       n/a    26,134  441,848    52.2%
L5     own     cts        +0.01     0.000     n/a       n/a        n/a       n/a    28,348  515,620    57.3%
L5     own     grt fail   n/a       n/a       n/a       n/a        2,783     n/a    28,348  515,620    57.3%
L6     own     placed     +0.775    0.000     +3.657    -0.497     n/a       n/a    25,740  425,303    47.6%
L6     own     cts        +0.517    0.000     +3.567    +0.030     n/a       n/a    27,210  486,199    51.5%
L6     own     grt        +0.046    0.000     +3.496    +0.037     0         n/a    27,837  495,801    52.1%
L6     own     routed     -58.1     n/a       n/a       n/a        0         3      27,840  495,820    52.1%
L7     own     placed     +0.927    0.000     +3.656    -0.496     n/a       n/a    25,740  425,303    47.6%
L7     own     cts        +0.473    0.000     +3.571    +0.026     n/a       n/a    27,216  486,312    51.5%
L7     own     grt        +0.159    0.000     +3.506    +0.031     0         n/a    27,837  495,914    52.2%
L8     own     placed     +1.041    0.000     +3.564    -0.523     n/a       n/a    26,224  428,986    47.8%
L8     own     cts        +0.649    0.000     +3.339    +0.082     n/a       n/a    27,707  489,467    51.7%
L8     own     grt        +0.201    0.000     +3.173    +0.081     0         n/a    28,379  500,187    52.4%
L8     own     routed     -0.670    -12.742   +3.252    +0.039     0         0      28,382  500,203    52.4%
L8     own     eco 3      +0.020    0.000     +3.507    +0.031     0         0      28,430  501,816    52.5%
T7g    L6      placed     +0.928    0.000     n/a       n/a        n/a       n/a    18,672  422,601    83.2%
T7g    L6      cts        +0.699    0.000     +3.020    +0.058     n/a       n/a    20,509  495,159    84.1%
T7g    L6      grt        +0.375    0.000     +2.926    +0.080     0         n/a    22,322  517,665    84.3%
T7g    L6      routed     +0.75     n/a       n/a       n/a        0         0      22,337  517,746    84.3%
L9     own     placed     +0.986    0.000     +3.457    -0.522     n/a       n/a    26,272  431,301    48.0%
L9     own     cts        +0.634    0.000     +3.340    +0.080     n/a       n/a    27,793  493,949    52.0%
L9     own     grt        +0.132    0.000     +3.239    +0.078     0         n/a    28,460  504,882    52.7%
L9     own     routed     -0.064    -0.064    +3.239    +0.051     0         0      28,460  504,882    52.7%
L9     own     eco        +0.057    0.000     +3.655    +0.056     0         0      28,515  506,345    52.8%
T8     L8      placed     +0.969    0.000     +3.355    -0.604     n/a       n/a    n/a     n/a        n/a
T8     L8      cts        +0.627    0.000     +3.139    +0.069     n/a       n/a    n/a     n/a        n/a
T8     L8      grt        +0.282    0.000     +3.063    +0.081     0         n/a    n/a     n/a        n/a
T8     L8      routed     +0.144    n/a       n/a       -1.722     0         0      n/a     531,430    n/a
T9     L9      placed     +1.089    0.000     +2.780    -0.598     n/a       n/a    n/a     n/a        n/a
T9     L9      cts        +0.679    0.000     +2.946    +0.074     n/a       n/a    n/a     n/a        n/a
T9     L9      grt        +0.239    0.000     +2.913    +0.080     0         n/a    n/a     n/a        n/a
T9     L9      routed     +0.374    0.000     +2.940    +0.067     0         0      24,346  549,498    84.7%
T10    L9      placed     +1.089    0.000     +2.780    -0.598     n/a       n/a    n/a     n/a        n/a
T10    L9      cts        +0.657    0.000     +2.941    +0.074     n/a       n/a    n/a     n/a        n/a
T10    L9      grt        +0.257    0.000     +2.910    +0.081     0         n/a    n/a     n/a        n/a
T10    L9      routed     +0.562    0.000     n/a       +0.046     0         0      24,336  n/a        n/a
T11    L9      placed     +1.089    0.000     +2.780    -0.598     n/a       n/a    n/a     n/a        n/a
T11    L9      cts        +0.679    0.000     +2.946    +0.074     n/a       n/a    n/a     n/a        n/a
T11    L9      grt        +0.230    0.000     +2.915    +0.080     0         n/a    n/a     n/a        n/a
T11    L9      routed     +0.441    0.000     +2.938    +0.056     0         0      24,345  549,506    84.7%
L10    own     placed     +1.035    0.000     +3.447    -0.520      n/a       n/a    n/a     n/a        n/a
L10    own     cts        +0.499    0.000     +3.378    +0.080      n/a       n/a    n/a     n/a        n/a
L10    own     grt        +0.206    0.000     +3.299    +0.080      0         n/a    n/a     n/a        n/a
L11    own     placed     +0.815    0.000     +3.405    -0.508      n/a       n/a    n/a     n/a        n/a
L11    own     cts        +0.529    0.000     +3.305    +0.081     n/a       n/a    n/a     n/a        n/a
L11    own     grt        +0.254    0.000     +3.267    +0.082     0         n/a    n/a     n/a        n/a
L13    own     placed     +0.948    0.000     +3.405    -0.508     n/a       n/a    n/a     n/a        n/a
L13    own     cts        +0.529    0.000     +3.305    +0.081     n/a       n/a    n/a     n/a        n/a
L13    own     grt        +0.238    0.000     +3.267    +0.082     0         n/a    n/a     n/a        n/a
L13    own     routed     +0.207    0.000     +3.335    +0.074     0         n/a    n/a     n/a        n/a
L13    own     eco        +0.300    0.000     +3.775    +0.035     0         0      28,459  503,567    52.6%
T12    L13     placed     +1.019    0.000     +3.223    -0.540     n/a       n/a    n/a     n/a        n/a
T12    L13     cts        +0.749    0.000     +3.060    +0.056     n/a       n/a    n/a     n/a        n/a
T12    L13     grt        +0.300    0.000     +2.973    +0.080     0         n/a    n/a     n/a        n/a
T13    L13     cts        +0.622    0.000     +3.076    +0.049     n/a       n/a    n/a     n/a        n/a
T13    L13     grt        +0.363    0.000     +2.990    +0.079     0         n/a    n/a     n/a        n/a
L14    own     placed     +0.948    0.000     +3.405    -0.508     n/a       n/a    n/a     n/a        n/a
L14    own     cts        +0.529    0.000     +3.305    +0.081     n/a       n/a    n/a     n/a        n/a
L14    own     grt        +0.238    0.000     +3.267    +0.082     0         n/a    n/a     n/a        n/a
L14    own     routed     +0.259    0.000     +3.338    +0.071     0         n/a    n/a     n/a        n/a
L14    own     eco        +0.359    0.000     +3.773    +0.030     0         0      28,460  503,563    52.6%
T14    L14     placed     +1.019    0.000     +3.223    -0.540     n/a       n/a    n/a     n/a        n/a
T14    L14     cts        +0.622    0.000     +3.076    +0.049     n/a       n/a    n/a     n/a        n/a
T14    L14     grt        +0.358    0.000     +2.989    +0.080     0         n/a    n/a     n/a        n/a
T14    L14     routed     +0.392    0.000     +3.040    +0.048     0         0      24,596  551,882    84.7%
T15    L14     placed     +0.915    0.000     +3.223    -0.540     n/a       n/a    n/a     n/a        n/a
T15    L14     cts        +0.622    0.000     +3.076    +0.049     n/a       n/a    n/a     n/a        n/a
T15    L14     grt        +0.351    0.000     +2.992    +0.080     0         n/a    n/a     n/a        n/a
L15    own     placed     +0.948    0.000     +3.405    -0.508     n/a       n/a    n/a     n/a        n/a
L15    own     cts        +0.529    0.000     +3.305    +0.081     n/a       n/a    n/a     n/a        n/a
L15    own     grt        +0.238    0.000     +3.267    +0.082     0         n/a    n/a     n/a        n/a
L15    own     eco        +0.359    0.000     +3.773    +0.030     0         0      28,460  503,563    52.6%
T16    L15     placed     +1.059    0.000     +3.213    -0.529     n/a       n/a    n/a     n/a        n/a
T16    L15     cts        +0.644    0.000     +3.065    +0.052     n/a       n/a    n/a     n/a        n/a
T16    L15     grt        +0.509    0.000     +2.983    +0.075     0         n/a    n/a     n/a        n/a
T16    L15     routed     +0.603    0.000     +3.008    +0.037     0         0      24,754  554,807    84.8%
L16    own     placed     +0.948    0.000     +3.405    -0.508     n/a       n/a    n/a     n/a        n/a
L16    own     cts        +0.529    0.000     +3.305    +0.081     n/a       n/a    n/a     n/a        n/a
L16    own     grt        +0.309    0.000     +3.297    +0.071     0         n/a    n/a     n/a        n/a
L16    own     eco        +0.359    0.000     +3.773    +0.030     0         0      28,460  503,563    52.6%
T17    L16     placed     +1.059    0.000     +3.213    -0.529     n/a       n/a    n/a     n/a        n/a
T17    L16     cts        +0.644    0.000     +3.065    +0.052     n/a       n/a    n/a     n/a        n/a
T17    L16     grt        +0.522    0.000     +2.997    +0.059     0         n/a    n/a     n/a        n/a
T17    L16     routed     +0.603    0.000     +3.008    +0.037     0         0      24,754  554,807    84.8%
L17    own     placed     +0.948    0.000     +3.405    -0.508     n/a       n/a    n/a     n/a        n/a
L17    own     cts        +0.529    0.000     +3.305    +0.081     n/a       n/a    n/a     n/a        n/a
L17    own     grt        +0.309    0.000     +3.297    +0.071     0         n/a    n/a     n/a        n/a
L17    own     eco        +0.359    0.000     +3.773    +0.030     0         0      28,460  503,563    52.6%
T18    L17     placed     +1.059    0.000     +3.213    -0.529     n/a       n/a    n/a     n/a        n/a
T18    L17     cts        +0.644    0.000     +3.065    +0.052     n/a       n/a    n/a     n/a        n/a
T18    L17     grt        +0.522    0.000     +2.997    +0.059     0         n/a    n/a     n/a        n/a
T18    L17     routed     +0.603    0.000     +3.008    +0.037     0         0      24,754  554,807    84.8%
L18    own     placed     +1.041    0.000     +3.860    -0.511     n/a       n/a    n/a     n/a        n/a
L18    own     cts        +0.924    0.000     +3.664    +0.081     n/a       n/a    n/a     n/a        n/a
L18    own     grt        +0.269    0.000     +3.640    +0.083     0         n/a    n/a     n/a        n/a
L18    own     eco        +0.865    0.000     +3.768    +0.034     0         0      27,025  505,385    52.8%
T19    L17     placed     +1.059    0.000     +3.269    -0.529     n/a       n/a    n/a     n/a        n/a
T19    L17     cts        +0.779    0.000     +2.984    +0.052     n/a       n/a    n/a     n/a        n/a
T19    L17     grt        +0.455    0.000     +2.879    +0.050     0         n/a    n/a     n/a        n/a
T19    L17     routed     +0.776    n/a       n/a       n/a        0         0      26,199  584,433    n/a
T20    L18     placed     +1.088    0.000     +3.278    -0.556     n/a       n/a    n/a     n/a        n/a
T20    L18     cts        +0.570    0.000     +2.902    +0.057     n/a       n/a    n/a     n/a        n/a
T20    L18     grt        +0.443    0.000     +2.864    +0.064     0         n/a    n/a     n/a        n/a
L19    own     placed     +0.915    0.000     +3.900    -0.511     n/a       n/a    n/a     n/a        n/a
L19    own     cts        +0.795    0.000     +3.738    +0.082     n/a       n/a    n/a     n/a        n/a
L19    own     grt        +0.795    0.000     +3.748    +0.074     0         n/a    n/a     n/a        n/a
L19    own     eco        +0.852    0.000     +3.918    +0.064     0         0      27,004  505,347    52.8%
T21    L19     placed     +0.914    0.000     +3.205    -0.533     n/a       n/a    n/a     n/a        n/a
T21    L19     cts        +0.551    0.000     +2.894    +0.065     n/a       n/a    n/a     n/a        n/a
T21    L19     grt        +0.447    0.000     +2.865    +0.059     0         n/a    n/a     n/a        n/a
T21    L19     routed     +0.482    0.000     +2.872    +0.038     0         0      26,092  581,160    85.1%
L20    own     placed     +0.949    0.000     +3.900    -0.506     n/a       n/a    n/a     n/a        n/a
L20    own     cts        +0.898    0.000     +3.732    +0.080     n/a       n/a    n/a     n/a        n/a
L20    own     grt        +0.859    0.000     +3.746    +0.075     0         n/a    n/a     n/a        n/a
L20    own     eco        +0.864    0.000     +3.907    +0.052     0         0      27,250  507,183    52.9%
T22    L20     placed     +1.084    0.000     +3.220    -0.526     n/a       n/a    n/a     n/a        n/a
T22    L20     cts        +0.634    0.000     +2.938    +0.047     n/a       n/a    n/a     n/a        n/a
T22    L20     grt        +0.682    0.000     +2.961    +0.067     0         n/a    n/a     n/a        n/a
T22    L20     routed     +0.614    0.000     +2.935    +0.038     0         0      27,419  597,451    85.3%
E1     L20     routed     +0.613    0.000     +2.935    +0.035     0         n/a    27,419  597,451    85.3%
L21    own     eco        +0.864    0.000     +3.907    +0.052     0         0      27,250  507,183    52.9%
T23    L21     routed     +0.614    0.000     +2.935    +0.038     0         0      27,419  597,451    85.3%
E2     L21     routed     +0.613    0.000     +2.935    +0.035     0         0      27,419  597,451    85.3%
L22    own     eco        +0.864    0.000     +3.907    +0.052     0         n/a    27,250  507,183    52.9%
T24    L22     placed     +1.081    0.000     +3.339    -0.538     n/a       n/a    n/a     n/a        n/a
T24    L22     cts        +0.762    0.000     +2.975    +0.058     n/a       n/a    n/a     n/a        n/a
T24    L22     grt        +0.763    0.000     +2.979    +0.070     0         n/a    n/a     n/a        n/a
L23    own     eco        +0.864    0.000     +3.907    +0.052     0         0      27,250  507,183    52.9%
T25    L23     routed     +0.725    0.000     +2.965    +0.029     0         0      27,238  591,785    85.2%
L24    own     eco        +0.879    0.000     +3.913    +0.048     0         0      27,420  508,097    52.9%
T26    L24     placed     +1.073    0.000     +3.343    -0.553     n/a       n/a    n/a     n/a        n/a
T26    L24     cts        +0.674    0.000     +2.948    +0.068     n/a       n/a    n/a     n/a        n/a
T26    L24     grt        +0.616    0.000     +2.937    +0.040     0         n/a    n/a     n/a        n/a
T26    L24     routed     +0.613    0.000     +2.924    +0.040     0         0      27,521  593,761    85.2%
=====  ======  =========  ========  ========  ========  =========  ========  =====  ======  =========  =====

Cells and area are the standard cells of the level itself. Utilization
counts standard cells and macros over the core, and at the top the lanes
too. Hold is the worse of the two corners before any clock tree. At the
top the RUDY estimate counts the tiles over the lanes, whose abstract
blocks every layer up to TopMetal1, so it does not measure the strip.

2 Records
=========

The runs that decided something have a record of their own:

- L1.rst: first synthesis, cell counts and the derived lane outline;
- T1.rst: lane views written from an ideal clock, and the fix;
- L2.rst: scan chains and supply connections found by the CI check;
- T3.rst: chain 16 pins found on the wrong edge by the floorplan check;
- L3.rst: placement blockages over the halos, tried and taken out;
- T4.rst: the top synthesized with the lane as a black box;
- L4.rst: clock tree and the first global route, failed over the parent store;
- L5.rst: SRAM interface fences in the channel and the east gap;
- L6.rst: north-facing parent store, the first routed lane and its first
  sign-off run;
- L7.rst: repairs aimed at the stage margins;
- L8.rst: the lane's routed ECO and its sign-off runs;
- T7.rst: the top's clock trunk and H-tree, routed on L6's views;
- L9.rst: the final lane, synthesized with every register kept;
- T8.rst: the top on L8's views and the sign-off findings taken into T9;
- T9.rst: the top on the final lane L9, its whole sign-off runs and the
  project's own checks across the hierarchy;
- T10.rst: ``make signoff`` from a clean checkout (T10), the clock balance
  order that kept the top's tree from repeating, and the final top T11.
- L10.rst: runs L10 to L13, the setup lost at global routing over the
  parent store and the channel blockages that cured it;
- RC1.rst: where the global-route estimate differs from extraction, and
  the fits tried;
- T12.rst: runs T12 and T13, the top's gated branches and the clock gate
  balance;
- T14.rst: ``make signoff`` of commit ``7ff8d3b`` from a clean checkout
  (L14 and T14), a second build of both levels with equal databases, and
  the SRAM read data fix that followed;
- T15.rst: the top rebuilt with that fix on L14, and its sign-off;
- V1.rst: the timing models' accuracy, its cause and fix;
- T16.rst: ``make signoff`` of commit ``f3b78e8`` from a clean checkout
  (L15 and T16), both levels signed off, and the release runs.
- M1.rst: the mutant survivors of T16, the top run that catches one of
  them and the arguments for the others;
- RC3.rst: release 1.1's long nets by driver, length, layer and coupling,
  the flow changes of release 1.2 (repeaters, drivers, shared ties) on
  runs L18 to T20, and the estimate's pin term;
- T21.rst: ``make signoff`` of commit ``0fe3a36`` from a clean checkout
  (L19 and T21), the closing run of release 1.2, with every own step
  passing, and the release runs;
- RC2.rst: the coupling-aware global-route estimate, the fourth attempt at
  the long-net agreement;
- IR2.rst: IR drop and power across the hierarchy at the workload's
  activity;
- T17.rst: ``make signoff`` of commit ``8dc0acf`` from a clean checkout
  (L16 and T17), the first closing run of release 1.1, and its release runs.
- T18.rst: ``make signoff`` of commit ``18ff32a`` from a clean checkout
  (L17 and T18), the closing run of release 1.1 with the checks inside the
  design, and the release runs.
- RC4.rst: the delay agreement judged on net delay instead of stage delay,
  its fault runs on lane run L22, and why the estimate misses it.
- T25.rst: ``make signoff`` of commit ``2268af1`` from a clean checkout
  (L23 and T25), the closing run of release 1.4, and its release runs.
- T26.rst: ``make signoff`` of commit ``0a5884f`` from a clean checkout
  (L24 and T26), the closing run of release 1.5 with the SRAM input diodes
  and the antenna check on the GDS, the check on a rebuild of release 1.4,
  and the release runs.

L12 (the tree builder's level balancing) wrote L11's database again and
has no row of its own. L15 is L14 built again in the closing run T16,
and L16 is L15 built again in T17, with equal final databases; T17's final
DEF equals T16's. L17 and T18 are L16 and T17 built again in T18, with
equal final databases at both levels. From L16 and T17 on, the global-route row is taken on the
coupling-aware estimate of runs/RC2.rst; the per-layer table gave +0.238
and +0.509 ns there, as in L15 and T16. T13 started from T12's placement, and T15 from
T14's floorplan.

L20 and T22 are the base of release 1.3, with spare cells and the post-tree
repair that keeps input ports' nets (runs/T22.rst); their routed rows are
the sign-off command's on the trial build. E1 is ECO 1 on T22, attempt g of
runs/E1.rst: the same cells in the same places, 507 nets rerouted; its DRC
column was not run on that attempt. L21, T23 and E2 are the closing run of
release 1.3 (runs/T23.rst), ``make signoff`` of commit ``7ef0a53``; their
databases equal L20, T22 and E1's, so their stage rows are the same and
only the routed rows are given.

L22 and T24 are the trial of release 1.4 in the work tree: the lane of
release 1.3's sources, equal to L21, and the top laid out from RTL that
carries ECO 1 and the write master's fix of review item R18. L22 is the
lane of runs/RC4.rst. L23 and T25 are the closing run of release 1.4
(runs/T25.rst), ``make signoff`` of commit ``2268af1``; their databases
equal L22 and T24's, so only the routed rows are given.

L24 and T26 are the closing run of release 1.5 (runs/T26.rst), ``make
signoff`` of commit ``0a5884f``. L24 is L23 up to its clock tree, with equal
stage rows there, and then has a diode at each driven SRAM input; its ECO
row is given. T26 is built on L24's views and differs from T25 from
placement on.

L18, T19 and T20 are the first runs of release 1.2's flow (runs/RC3.rst):
repeaters on the lane, strong drivers on long nets and shared reset ties.
L18's global-route row is release 1.1's estimate; T19 and T20 have the
pin term of RC3, fitted on L18. L18 and T20 had no driver rule before
detailed routing, and L18 none in its ECO. T20 was routed, and its
``make rc-agreement`` top check gave WNS 0.178 ns apart and 91.1% of long
nets within 10%; its sign-off run was stopped before the end (its LVS
check had no lane sign-off to read), so it has no routed row. L19 and T21
are the closing run of release 1.2 (runs/T21.rst), ``make signoff`` of
commit ``0fe3a36``. T19's routed row is the setup
WNS of ``make rc-agreement``'s extraction, with no sign-off run, and its
DRC column the router's count. L18's routed row is its ``signoff run``
(build/signoff/lane-L18), which passed every check but ``record`` (its
figures are new).

T9's routed row gives sign-off's extraction (build/signoff/top-T9); the
ORFS final report had estimated +0.717 ns setup and +0.064 ns hold.

The lane run ``main`` and the top run T4 were made with the scripts as
they stand and match L2 and T3.

3 Synthesis
===========

Cell counts at the first synthesis of each level, without ABC's buffers,
are given below.

=======  ========  =======  =======
Level    Planned   Counted  Over
=======  ========  =======  =======
Lane     16,000    19,326   +20.8%
Top      14,000    15,022   +7.3%
=======  ========  =======  =======
