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

Both levels are built to GDS and judged by whole sign-off runs in rounds
([runs/full_pass.rst](runs/full_pass.rst), [runs/closure.rst](runs/closure.rst)).
The latest whole run is the release run of commit dcaa851: `make signoff`
in a fresh clone with an empty build folder, built at 6 threads. The lane
ends in SIGNOFF PASS (28 checks). The top passes 28 checks, `drc`, `lvs`,
`ir`, `levels` and its die-area goal among them, and fails `electrical` on
one pin (0.346 ns against 0.32 ns at the end of a 170 um wire in the strip),
so the top is not signed off. The fix (a slew margin at the top's placement
repair, commit 3e9a50c) passed `electrical` and `slack` on a trial build and
awaits a whole run; the miss stands in `signoff/pending`.
The RTL was frozen at commit aaf8d72 and changed once after, in the solver,
for design review A1 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
"Flat" figures come from the project's own flat timing of the whole chip
with every lane copy's parasitics. The memories have typical-only views,
so paths through them are estimates.
Every figure below is from the release run (dcaa851) unless it names
another.

| target | limit | measured | where from | status |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 909 ps | lane +27.2 ps, top +16.1 ps; flat +7.6 ps | whole runs, flat timing | met |
| AXI4-Lite clock | 1,818 ps, synchronous | no failing path in the top's slack check | whole run | met |
| scan shift clock | 10 ns | flat `shift` setup +722.7 ps | flat timing | met |
| hold at SS and FF | 8 ps uncertainty | lane +6.4 ps, top +10.2 ps; flat FF +8.9 ps (`func`), +2.9 ps (`shift`) | whole runs, flat timing | met (fourth round: lane +2.3, flat +3.2 in both modes) |
| port budgets | 360 / 410 in, 340 out, 900 AXI | slack checks pass at both levels | whole runs | met |
| slew, capacitance | Liberty and 320 ps | lane passes; top one pin at 0.346 ns | whole runs | lane met; top open, fix awaits a whole run |
| lane utilization | 52% | 52.36% (own check) | release run | met |
| outline | 24,490 um2 lane, 250,000 um2 top | 24,358 and 249,560 um2 | whole runs (`die_area_um2`) | met |
| channels between lanes | at most 12 um | 11.93 um | floorplan | met |
| pin edges and order | south and west, interleaved estimates | floorplan check 35 of 35 at the top, 27 of 27 in the lane | placement checks | met |
| SLVT share | at most 32% of cells | lane 15.7%, top 22.5%, whole chip 16.2% (own check) | release run | met |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.67% / 0.70%, top 1.47% / 1.68% (VDD / VSS, lanes' power counted) | whole runs, own split check | met (fourth round top: 2.52% / 2.36%) |
| lane port registers | within 10 ps of their mean (own check) | 6.3 ps at SS, 4.4 ps at FF | own clock check | met (fourth round 14.4 ps) |
| lane clock pins matched | 10 ps (own check) | 10.8 ps at SS, 9.5 ps at FF | own clock check | open, pending |
| top registers at the lanes' insertion delay | within 10 ps (own check) | port registers' mean +7.6 / -7.6 ps; single registers up to +20.8 / -20.0 ps | own clock check | mean met; single registers open, pending |
| fixed latency | at most 16 cycles | 14 cycles, held by an RTL assertion | bench | met in RTL |
| lane throughput | at most 22,916 cycles a beam-layer | 20,480 (`beam_layer_cycles`) | sign-off bench | met |
| solve time | at most 80 cycles | 78 (`solve_cycles`) | sign-off bench | met |
| size | about 29,000 cells a lane, 16,000 at the top | 45,033 a lane at `TAPS` = 3 after synthesis, 25,804 at the top | synthesis | over the estimate, with `TAPS` chosen by the rule of the specification |
| macros | 8 x (4 + `TAPS`) | 56 | RTL | as planned for `TAPS` = 3 |
| coverage | 90% of lines and branches | lane 99.3% and 97.7%, top 99.2% and 98.3% | whole runs | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | lane 96.7% and 85%, top 96.7% and 95% | whole runs | met, in CI |
| power | | lane 57.3 mW, top with lanes 470.1 mW | whole runs | recorded |

## Status

The lane is signed off (SIGNOFF PASS, release run, commit dcaa851). The
top is not: its whole run failed `electrical` on one pin. `make signoff`
also reported the own clock check as failing; scan shift, four-state reset,
the top's equivalence, utilization, SLVT share and flat timing passed, and
the drop split (run after the release run on its reports, since the make
target stops at the first failing own check) passed.

Open items:

- Top slew at one strip wire (0.346 ns against 0.32 ns); the committed fix
  passed on a trial build and needs a whole run.
- Lane clock pins 10.8 ps apart at SS, and single top registers up to
  20.8 ps from the lanes' pins plus insertion (own check, 10 ps). Four
  attempts are recorded in [runs/closure.rst](runs/closure.rst).
- The 106-PRB edge level test stays an expected failure (0.946 at the last
  subcarrier), since 106 PRBs keep the old signal covariance rule; two-pilot
  subbands below 0 dB and subbands of 5 to 15 pilots at 10 to 20 dB lose
  0.3 to 1.8 dB against the old rule (design review E2, E3).
- Mutant survivor 111 of the solver is caught only by the solver's unit
  test, not by the chip testbench.

## Dwell revision

The `dwell` revision drops DMRS symbols that the descriptor marks as in a
dwell transition from the covariance and the phase fit (specification,
Dwell revision). Its RTL, model and tests are patches in `eco/dwell`
([eco/README.rst](eco/README.rst)); the base sources are unchanged.
The ECO runs as scripted stages on the routed base databases
(`make eco-lane eco-top`, `eco.mk`, `flow/eco/`). On the release run's
databases it added 5 cells in the lane and 100 at the top (48 gates and 52
buffers on the new lane-to-top nets, 1 moved), within 300 and 150; both
ECO netlists were proved equal to the patched RTL, the router left no
violation, and setup and hold stayed positive at both corners.
Partial sign-off runs of the dwell configurations: the lane passed
placement, frozen, goals, bench (15 of 15), equiv, slack, electrical and
routing; the top passed placement, equiv, slack, bench (16 of 16), routing
and goals, and failed frozen (three slew buffers the ECO removed or
moved, since added to its exceptions) and electrical (the base's slew pin).
The dwell revision has no whole run yet and is not signed off; its
hand-off views and release 1.0 are still to come.

## Documents

| document | content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: algorithm, arithmetic, cycle timing, throughput, latency, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports of both levels, descriptor, formats, pin order, registers, resets |
| [doc/verification.rst](doc/verification.rst) | model, cases and testbench |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their fixes |
| [eco/README.rst](eco/README.rst) | the dwell revision's patches and testbench runs |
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
`make eco-lane eco-top equiv-eco-lane equiv-eco-top` build the dwell
revision from the routed base databases, with `signoff/chest_lane_dwell.toml`
and `signoff/chest_dwell.toml` as its sign-off configurations.
Flow targets take `NUM_CORES`; results repeat exactly only at the same
count, and the release run was built at 6.
`build/` holds every result and is never committed.
