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
([runs/full_pass.rst](runs/full_pass.rst)). The lane's whole run ends in
SIGNOFF PASS. The top's whole run of the second round passed 23 checks and
was stopped in `drc`, which takes about three and a half hours at the top;
its `ir` failure was mended in a third round (commit 2f4173a), whose
checks were run one by one. No whole top run of the final layout exists yet.
The RTL is frozen at commit aaf8d72 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
"Flat" figures come from the project's own flat timing of the whole chip
with every lane copy's parasitics. The memories have typical-only views,
so paths through them are estimates.

| target | limit | measured | where from | status |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 909 ps | lane +24.9 ps (whole run); top +13.1 ps (slack run alone, third round); flat +19.0 ps (second round) | sign-off, flat timing | lane signed off; top met, whole run open |
| AXI4-Lite clock | 1,818 ps, synchronous | no failing path in the top's slack check | third round | met |
| scan shift clock | 10 ns | flat `shift` setup +904.4 ps | second round | met in flat timing |
| hold at SS and FF | 8 ps uncertainty | flat +3.2 ps at FF in both modes | second round | met in flat timing |
| port budgets | 360 / 410 in, 340 out, 900 AXI | slack checks pass at both levels | lane whole run, top third round | met |
| covariance loop reserve | 40 ps with the macro derate | +73.6 ps, flat at SS | second round | met |
| lane utilization | 52% | 52.39% (own check) | second round | met |
| outline | about 2:1, long edge south | 690.71 x 358.02 um core, 1.92:1 | second round | met |
| channels between lanes | at most 12 um | 11.93 um | floorplan | met |
| pin edges and order | south and west, interleaved estimates | floorplan check 35 of 35 at the top, 27 of 27 in the lane | placement checks | met |
| SLVT share | at most 32% of cells | lane 17.1%, top 19.0%, whole chip 17.2% (own check) | second round | met |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.67% VDD, 0.71% VSS; top 0.85% VDD, 0.94% VSS | lane whole run; top ir run alone, third round | met |
| lane clock pins matched | 10 ps | 61.0 ps at SS, 33.7 ps at FF (own check) | second round | open |
| top registers at the lanes' insertion delay | within 10 ps (own check) | mean offset -33.3 ps at SS | second round | open |
| clock-path slew | no limit in the SDC | not measured | | not applicable |
| fixed latency | at most 16 cycles | 14 cycles, held by an RTL assertion | bench | met in RTL |
| lane throughput | at most 22,916 cycles a beam-layer | 20,480 (`beam_layer_cycles`) | sign-off bench | met |
| solve time | at most 80 cycles | 78 (`solve_cycles`) | sign-off bench | met |
| size | about 29,000 cells a lane, 16,000 at the top | 46,339 a lane at `TAPS` = 3 after synthesis, 22,918 at the top | synthesis | over the estimate, with `TAPS` chosen by the rule of the specification |
| macros | 8 x (4 + `TAPS`) | 56 | RTL | as planned for `TAPS` = 3 |
| coverage | 90% of lines and branches | lane 99.3% and 97.7%, top 99.2% and 98.3% | sign-off | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | bars met on both levels | sign-off | met, in CI |

## Status

The lane is signed off (SIGNOFF PASS, second round). The top is not: its
final layout has passed `slack`, `electrical`, `grid` and `ir` in runs of
their own, the second round's layout passed every other check but `drc`,
which was stopped after 61 of 518 windows, and `levels`, which was not
reached. `signoff/pending` is empty, since no check of either level is
known to fail.

Open items:

- The lane clock pins arrive 61 ps apart at SS after routing, where the
  tree was built 7 ps apart on estimated wires; the top's registers sit
  33 ps earlier than the lanes' insertion delay by the own check's measure.
  Flat timing passes in both modes, but the architecture's 10 ps is not
  met. A post-route balancing step on the routed top is the planned fix.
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
count, and the second round was built at 6.
`build/` holds every result and is never committed.
