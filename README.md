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
The `dwell` revision also drops the DMRS symbols that the descriptor marks
as in a dwell transition (bits 24:22, ignored by `base`) from the
covariance and the phase fit.
It is made by an ECO on the routed base databases and adds no flip-flop,
with its RTL, model and tests as patches in `eco/dwell`
([eco/README.rst](eco/README.rst)).

![Routed top: eight lanes in two rows, the top logic along the south edge, M7 wires to the north lanes](doc/images/top_routed.png)

The routed top of the release 1.2 run (commit `f8fb03a`), drawn from its
GDS by `make picture-routed` (the lane:
[doc/images/lane_routed.png](doc/images/lane_routed.png)).

## Targets and results

Every figure below comes from the release 1.2 run: one `make signoff` of
commit `f8fb03a` in a fresh clone with an empty build folder, built at 6
threads, with `--release` on the four whole runs, the own checks beside
them and the drop split after them
([Release 1.2 run](runs/release_1_2_run.rst)).
"Flat" figures come from the project's own flat timing of the whole chip
with every lane copy's parasitics. The memories have typical-only views,
so paths through them and their power are estimates.

| target | limit | `base` | `dwell` | where from | status |
|---|---|---|---|---|---|
| core clock, setup at SS with OCV | 909 ps | lane +30.0 ps, top +29.8 ps; flat +22.2 ps | lane +30.0 ps, top +30.1 ps; flat +22.6 ps | whole runs, flat timing | met |
| AXI4-Lite clock | 1,818 ps, synchronous | no failing path in the top's slack check | as `base` | whole runs | met |
| scan shift clock | 10 ns | flat `shift` setup +733.6 ps | +733.6 ps | flat timing | met |
| hold at SS and FF | 8 ps uncertainty | lane +6.4 ps, top +1.8 ps; flat FF +3.5 ps (`func`), +3.5 ps (`shift`) | lane +6.4 ps, top +1.7 ps; flat FF +3.8 ps (`func`), +3.7 ps (`shift`) | whole runs, flat timing | met |
| port budgets | 360 / 410 in, 340 out, 900 AXI | slack checks pass at both levels | as `base` | whole runs | met |
| slew, capacitance | Liberty and 320 ps | pass; lane worst 0.264 ns, top 0.285 ns | pass; lane worst 0.264 ns, top 0.285 ns | whole runs | met |
| lane utilization | 52% | 51.68% | 51.68% | own check | met |
| outline | 24,000 um2 lane, 245,000 um2 top (release 1.2 goals) | 23,573 and 242,063 um2 | frozen at the base's | whole runs (`die_area_um2`, `frozen`) | met |
| channels between lanes | at most 12 um | 11.93 um | frozen | floorplan | met |
| pin edges and order | south and west, interleaved estimates | placement checks pass at both levels | frozen (`pins`, `pin_order`) | placement checks, `frozen` | met |
| SLVT share | at most 32% of cells | lane 20.48%, top 24.14%, chip 20.77% | lane 20.47%, top 24.09%, chip 20.76% | own check | met |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.58% (VSS); top 0.93% (VDD, lanes' power counted) | lane 0.58% (VSS); top 0.93% (VDD, lanes' power counted) | whole runs | met |
| lane port registers | within 10 ps of their mean (own check) | 4.9 ps at SS, 5.9 ps at FF | as `base` | own clock check | met |
| lane clock pins matched | 10 ps (own check) | 5.3 ps at SS, 6.1 ps at FF | 4.6 ps at SS, 6.1 ps at FF | own clock check | met |
| top registers at the lanes' insertion delay | within 10 ps (own check) | port registers' mean +2.1 / -1.4 ps; single registers +8.1 ps at SS, -8.4 ps at FF | port registers' mean +1.8 / -1.6 ps; single registers +7.9 / -8.2 ps | own clock check | met |
| ECO size | 300 cells added or moved in the lane, 150 at the top | | lane 4 added, 0 moved; top 133 added, 0 moved | ECO stage; `goals` of the `dwell` runs | met |
| ECO frozen | clock tree, macros, pins, outline | | 0 changes to clock tree, pins, pin order, outline and placement at both levels | `frozen` | met |
| fixed latency | at most 16 cycles | 14 cycles, held by an RTL assertion | as `base` | bench | met in RTL |
| lane throughput | at most 22,916 cycles a beam-layer | 20,480 (`beam_layer_cycles`) | 20,480 | sign-off bench | met |
| solve time | at most 80 cycles | 78 (`solve_cycles`) | 78 | sign-off bench | met |
| size | about 29,000 cells a lane, 16,000 at the top | 44,710 a lane at `TAPS` = 3 after synthesis, 25,381 at the top | 44,829 a lane; the top's netlist before layout (the base's and the patch) 25,429 | synthesis | over the estimate, with `TAPS` chosen by the rule of the specification |
| macros | 8 x (4 + `TAPS`) | 56 | 56 | RTL | as planned for `TAPS` = 3 |
| coverage | 90% of lines and branches | lane 99.3% and 97.7%, top 99.2% and 98.5% | lane 99.3% and 97.7%, top 99.2% and 98.5% | whole runs | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | lane 100% and 85%, top 93.3% and 100% | lane 100% and 85%, top 93.3% and 100% | whole runs | met, in CI |
| power | release 1.2 goals: lane 51.5 mW, chip 425 mW | lane 29.2 mW, chip 245.0 mW | lane 29.2 mW, chip 245.0 mW | whole runs | met |
| hold buffers | release 1.2 limits: lane 1,848, top 1,005 | lane 1,171, top 673 | | own layout checks | met |

## Status

Release 1.2 is signed off: its `make signoff` of commit `f8fb03a`, from a
clean checkout and an empty build folder, ended `sign-off: every level and
check passed`, each of the four whole runs with `--release`
([Release 1.2 run](runs/release_1_2_run.rst)).
It carries the power and area recovery of [Release 1.2](runs/release_1_2.rst),
the solver's rule for saturated covariance bins, which took a clean
channel at -4.5 dBFS from -4.5 dB to -50.8 dB NMSE, and a top clock tree
on which the own clock check passes at both corners
([Saturated covariance bins](runs/saturated_bins.rst)).
What stays open:

- Left from the review of the clock structure (Design review, K2, K6 and
  K7): the middle register tree parts from every lane at the centre, trees
  of more than four cells are balanced one step at a time, and the top
  still repairs setup on the global router's clock estimate.
- The rule for saturated bins leaves two cases that its review showed
  (Design review, B2 and B3): below the accuracy figures' level range the
  product floor gives the same near-singular solve with no bin at the
  rail, and at 0 dB SNR near full scale a well-conditioned solve is given
  up for the interpolation taps.
- The 106-PRB edge level test stays an expected failure (0.946 at the last
  subcarrier), since 106 PRBs keep the old signal covariance rule. Two-pilot
  subbands below 0 dB and subbands of 5 to 15 pilots at 10 to 20 dB lose
  0.3 to 1.8 dB against the old rule (Design review, E2 and E3).
- The customer's answer on the `dwell` behaviour with every symbol marked
  (Integration notes, Dwell revision). The `dwell` sign-off does not rest on
  it.

The `dwell` ECO keeps the base's logic in the units whose RTL its patch
leaves, repairs the hold of its changed paths on extracted wires, and its
layout is compared with the base's synthesized netlist and the patch
(`make netlist-eco-top`); [eco/README.rst](eco/README.rst) describes it.

## Releases

| release | commit | sign-off | run record |
|---|---|---|---|
| 1.0 | `ef5eae3` (sources of `f2e5dea`) | every level of both revisions in SIGNOFF PASS, but `make signoff` ended `not passed` on the own clock check at the top, so not signed off | [Release 1.0 run](runs/release.rst) |
| 1.1 | `5a7d6c9` (design sources of `9e11285`) | signed off | [Release 1.1 run](runs/release_1_1.rst) |
| 1.2 | `f8fb03a` (design sources of `291fced`) | signed off | [Release 1.2 run](runs/release_1_2_run.rst), [Release 1.2](runs/release_1_2.rst), [Saturated covariance bins](runs/saturated_bins.rst) |

## Tools

The project needs the machine's `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Yosys, and Python 3 with NumPy and pytest.
Synthesis, place and route, simulation and equivalence run on the tools
that [tools/README.rst](tools/README.rst) lists with their versions and the
steps each runs.
Only a `signoff run` that ends in SIGNOFF PASS is signed off.

## Building and testing

CI runs `bash .ci/run`, which checks for the tools, installs the model
tests' Python packages, empties `build/` and runs the test command

    make --no-print-directory ci NUM_CORES=4 CI_JOBS=4 SIGNOFF_JOBS=4

It runs the model tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the lane flow through
clock tree, routing and GDS with its placement, floorplan and scan checks,
the equivalence of the placed lane netlist with the RTL, the lane views,
the top's synthesis, and `signoff run --early` on both levels, and ends with
a line `ci: N passed, M failed`.

| target | what it does |
|---|---|
| `make final-lane`, `make final-top` | each level to GDS |
| `make eco-lane eco-top` | the `dwell` ECO on the routed base databases |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each sign-off mode, for each revision in `build/handoff/base` and `build/handoff/dwell` |
| `make signoff` | both levels of both revisions and their hand-off views, one whole `signoff run` at a time of the lane and the top of `base` and then of `dwell`, and the project's own checks beside them |
| `make picture-routed` | the pictures of the routed lane and top from their GDS |
| `make insertion-report` | the clock insertion delays of the routed top at both corners, with and without derate, for the integration notes |
| `make cell-report` | cells and area by kind, hold buffers by the endpoint they protect, clock cells and SLVT share of both routed levels, with release 1.2's hold buffer limits |
| `make hold-estimate` | the flow's hold estimate against extraction on both routed levels |

The own checks of `make signoff` are the equivalence of the routed top
with its RTL (`equiv-top`) and of each ECO netlist with the patched RTL
(`equiv-eco-lane`, `equiv-eco-top`), the scan shift of every chain and the
four-state reset simulation (`signoff-own`), lane utilization, SLVT share,
hold buffers against release 1.2's limits and clock arrivals at the lane
pins and port registers (`checks-layout`),
flat timing of the whole chip at both corners in both modes
(`flat-timing`), and the same checks on the `dwell` layouts (`own-dwell`).
After the runs it splits the drop between the levels (`check-ir-split`,
`ir-split-dwell`).
Every step runs, and the target fails unless all four levels end in
SIGNOFF PASS and every check passes.
`SIGNOFF_FLAGS` (default `--record`) and `SIGNOFF_DWELL_FLAGS` pass
`--release` or `--record` to the runs.
Each own check has a case target that must see it fail on a bad input, and
the cases run on the base layouts.

`python3 model/gen_cases.py` writes the testbench cases in `tests/cases`
again from the model.
Flow targets take `NUM_CORES`. Results repeat exactly only at the same
count, and the release runs were built at 6.
`build/` holds every result and is never committed.

## Documents and run records

| document | content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: algorithm, arithmetic, cycle timing, throughput, latency, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports of both levels, descriptor, formats, pin order, registers, resets |
| [doc/verification.rst](doc/verification.rst) | model, cases and testbench |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their fixes |
| [eco/README.rst](eco/README.rst) | the `dwell` revision's patches and testbench runs |
| [runs/runs.rst](runs/runs.rst) | table of the runs that decided something, each with its record under `runs/`, the release runs among them |
| [runs/signoff.csv](runs/signoff.csv) | the sign-off record, the main figures of each level that a `--release` run compares with |
| [tools/README.rst](tools/README.rst) | the synthesis, place-and-route, simulation and equivalence tools, their versions and the steps each runs |
