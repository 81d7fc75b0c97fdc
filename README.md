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

![Placed top: eight lanes in two rows, top logic along the south edge](doc/images/top_placed.png)

## Targets and results

Figures are estimates on the memories' typical-only views unless sign-off
measured them. "Placement" figures are on estimated wires with an ideal
clock. Nothing below is signed off. The lane has had one whole sign-off run, which
failed only on static IR drop; the top has had none.

| target | limit | measured | where from | status |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 909 ps | lane +19.3 ps in its sign-off run (routed, extracted); top +30.2 ps at placement, +18.9 ps on global routes | lane sign-off, [runs](runs/runs.rst); top placement, commit 9ee2799 | lane met in the slack check, top open |
| AXI4-Lite clock | 1,818 ps, synchronous | no failing path at top placement | placement, 9ee2799 | open |
| scan shift clock | 10 ns | constrained, not timed on a layout | `shift` mode SDC | open |
| hold at SS and FF | 8 ps uncertainty | lane +6.8 ps at FF, routed and extracted; top not run | lane sign-off, see [runs](runs/runs.rst) | lane met, top open |
| port budgets | 360 / 410 in, 340 out, 900 AXI | in the SDC, `signoff --early` passes both levels | CI, [runs/ci.rst](runs/ci.rst) | open until timed on a layout |
| covariance loop reserve | 40 ps with the macro derate | +108.3 ps | lane placement, 9ee2799 | met at placement |
| lane utilization | 52% | 52.8% on the routed lane | lane route, see [runs](runs/runs.rst) | met |
| outline | about 2:1, long edge south | 690.93 x 358.02 um core, 1.93:1 | top placement, 9ee2799 | met at placement |
| channels between lanes | at most 12 um | 11.93 um | top placement, 9ee2799 | met |
| pin edges and order | south and west, interleaved estimates | floorplan check 35 of 35 at the top, 27 of 27 in the lane | 9ee2799 | met at placement |
| SLVT share | at most 32% of cells | lane 11.0%, top 18.3% | placement, 9ee2799 | met at placement |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 3.42% on VDD, 3.72% on VSS | lane sign-off | open, in signoff/pending |
| fixed latency | at most 16 cycles | 14 cycles, held by an RTL assertion | bench, 0bb898b | met in RTL |
| lane throughput | at most 22,916 cycles a beam-layer | 20,480 (`beam_layer_cycles`) | `signoff --only bench`, 0bb898b | met in RTL |
| solve time | at most 80 cycles | 78 (`solve_cycles`) | `signoff --only bench`, 0bb898b | met in RTL |
| size | about 29,000 cells a lane, 16,000 at the top | 46,339 a lane at `TAPS` = 3, 22,918 at the top, 393,630 in all | synthesis, 9ee2799 | over the estimate, with `TAPS` chosen by the rule of the specification |
| macros | 8 x (4 + `TAPS`) | 56 | RTL | as planned for `TAPS` = 3 |
| mutants | 85% of 30, 70% of 20 in control | bars met on both levels | CI trial, [runs/ci.rst](runs/ci.rst) | met |


## Status

The RTL, the reference model, the testbench and the constraints are in,
and both levels are placed.
The chip testbench matches the model to the bit and to the cycle on every
lane in all seven runs.
Still open are the clock trees, routing, GDS, hand-off views and the whole
sign-off run of both levels, the IR-drop analysis and the dwell-transition
ECO.
Two weaknesses are known.
Estimates come out low where a subband holds few pilots (design review A1),
and three accuracy tests stand as listed expected failures.
At three taps the odd subcarriers of a delay-spread channel at 30 dB gain
only 1.6 dB over the raw estimate, against 3.9 dB for the ideal filter.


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
lock,design,bench,mutants` on both levels, the lane flow through global
placement with its placement, floorplan and scan checks, the equivalence of
the placed lane netlist with the RTL, and `signoff run --early` on both
levels, and ends with a line `ci: N passed, M failed`.

Other targets: `make place-lane`, `make place-top` (placement of each
level), `make timing-lane`, `make timing-top`, `make picture-lane`,
`make picture-top`, `make cases` (regenerates the testbench cases from the
model).
`build/` holds every result and is never committed.
