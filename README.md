# Keelson-CE: NTN uplink DMRS channel estimator

`chest` is the DMRS channel estimator of the PUSCH receiver in a
regenerative satellite gNB.
It takes descrambled DMRS pilots of one beam-layer at a time from the RE
demapper, forms least-squares estimates, accumulates per-subband covariance
at lags 0 to 2, solves frequency Wiener taps per subband with a shared
Hermitian solver, fits an offset, Doppler and drift-rate phase model over
the DMRS symbols, and gives the equalizer one 32-bit estimate per data
resource element.
Eight hardened estimator lanes (`chest_lane`) and a top with the solver,
dispatcher, phase fit, estimate register row and AXI4-Lite registers are
built in ASAP7 for a 1.1 GHz core clock.

![Routed top: eight lanes in two rows, the top logic along the south edge, M7 wires to the north lanes](doc/images/top_routed.png)

## Targets and results

Both levels have been built to GDS and signed off in rounds
([runs/full_pass.rst](runs/full_pass.rst)). On the fourth round (commit
0417a5a, built at 6 threads) the lane's whole run ends in SIGNOFF PASS
(27 checks) and the top's whole run passes 28 checks, `drc` and `levels`
among them, and fails only `ir` (2.52% VDD, 2.36% VSS against the top's
2.0%), listed in `signoff/pending`.
The RTL is frozen at commit aaf8d72 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
"Flat" figures come from the project's own flat timing of the whole chip
with every lane copy's parasitics. The memories have typical-only views,
so paths through them are estimates.

| target | limit | measured | where from | status |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 909 ps | lane +24.9 ps, top +22.7 ps (whole runs, fourth round); flat +8.3 ps | sign-off, flat timing | met |
| AXI4-Lite clock | 1,818 ps, synchronous | no failing path in the top's slack check | fourth round | met |
| scan shift clock | 10 ns | flat `shift` setup +905.1 ps | fourth round | met in flat timing |
| hold at SS and FF | 8 ps uncertainty | lane +2.3 ps, top +10.0 ps; flat +3.2 ps at FF in both modes | fourth round | met |
| port budgets | 360 / 410 in, 340 out, 900 AXI | slack checks pass at both levels | whole runs, fourth round | met |
| covariance loop reserve | 40 ps with the macro derate | +73.6 ps, flat at SS | second round | met |
| lane utilization | 52% | 52.39% (own check) | second round | met |
| outline | about 2:1, long edge south | 690.71 x 358.02 um core, 1.92:1 | second round | met |
| channels between lanes | at most 12 um | 11.93 um | floorplan | met |
| pin edges and order | south and west, interleaved estimates | floorplan check 35 of 35 at the top, 27 of 27 in the lane | placement checks | met |
| SLVT share | at most 32% of cells | lane 17.1%, top 19.0%, whole chip 17.2% (own check) | second round | met |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane within 1.0%; top 2.52% VDD, 2.36% VSS with the lanes' power counted | whole runs, fourth round | lane met; top open, pending |
| lane clock pins matched | 10 ps | 8.8 ps at SS, 8.7 ps at FF (own check) | fourth round | met |
| top registers at the lanes' insertion delay | within 10 ps (own check) | mean offset +11.0 ps at SS, -12.4 ps at FF | fourth round | open |
| clock-path slew | no limit in the SDC | not measured | | not applicable |
| fixed latency | at most 16 cycles | 14 cycles, held by an RTL assertion | bench | met in RTL |
| lane throughput | at most 22,916 cycles a beam-layer | 20,480 (`beam_layer_cycles`) | sign-off bench | met |
| solve time | at most 80 cycles | 78 (`solve_cycles`) | sign-off bench | met |
| size | about 29,000 cells a lane, 16,000 at the top | 46,339 a lane at `TAPS` = 3 after synthesis, 22,918 at the top | synthesis | over the estimate, with `TAPS` chosen by the rule of the specification |
| macros | 8 x (4 + `TAPS`) | 56 | RTL | as planned for `TAPS` = 3 |
| coverage | 90% of lines and branches | lane 99.3% and 97.7%, top 99.2% and 98.3% | sign-off | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | bars met on both levels | sign-off | met, in CI |

## Status

The lane is signed off (SIGNOFF PASS, fourth round). The top is not: its
whole run fails `ir` only, which `signoff/pending` lists with its figures.

Open items:

- Top static drop 2.52% (VDD) and 2.36% (VSS) at lane 4, against the
  top's 2.0% share, once the lanes' power counts in the top's analysis.
- The top's registers sit +11.0 ps (SS) and -12.4 ps (FF) from the lanes'
  mean pin plus insertion (own check, 10 ps); single registers up to 22 ps.
  The lane pins themselves are matched within 8.8 ps at both corners by the
  clock balance stage. Flat timing passes in both modes.
- Inside the lane, the port registers lie up to 14.4 ps from their mean
  clock arrival (own check, 10 ps).
- Estimates come out low where a subband holds few pilots (design review
  A1); three accuracy tests stand as listed expected failures.
- At three taps the odd subcarriers of a delay-spread channel at 30 dB gain
  only 1.6 dB over the raw estimate, against 3.9 dB for the ideal filter.
- The dwell-transition ECO is still to come.

## Documents

| document | content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: algorithm, arithmetic, cycle timing, throughput, latency, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports of both levels, descriptor, formats, pin order, registers, resets |
| [doc/verification.rst](doc/verification.rst) | model, cases and testbench |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their fixes |
| [runs/](runs/) | run table and records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, place-and-route, simulation and equivalence tools, their versions and the steps each runs |

## Building and testing

The project needs the machine's `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Yosys, Python 3 with NumPy and pytest, and the tools that
[tools/README.rst](tools/README.rst) lists.
Only a `signoff run` that ends in SIGNOFF PASS is signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the lane flow through
clock tree, routing and GDS with its placement, floorplan and scan checks,
the equivalence of the placed lane netlist with the RTL, the lane views,
the top's synthesis, and `signoff run --early` on both levels, and ends with
a line `ci: N passed, M failed`.

`make signoff` rebuilds both levels and their hand-off views, runs one
whole `signoff run` of the lane and then of the top, and then the project's
own checks: the top's equivalence with its RTL (`equiv-top`), the scan
shift of every chain and the four-state reset simulation (`signoff-own`),
lane utilization, SLVT share, clock arrivals at the lane pins and port
registers, the drop split between the levels (`checks-own`), and flat
timing of the whole chip at both corners in both modes (`flat-timing`).
It fails unless both levels end in SIGNOFF PASS and every check passes.
Each own check has a case target that must see it fail on a bad input.

Other targets: `make final-lane`, `make final-top` (each level to GDS),
`make handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of
both levels in `build/handoff/`), `make picture-routed`, `make cases`
(regenerates the testbench cases from the model).
Flow targets take `NUM_CORES`; results repeat exactly only at the same
count, and the fourth round was built at 6.
`build/` holds every result and is never committed.
