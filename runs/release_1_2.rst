Release 1.2: power and area recovery
====================================

Release 1.2 takes back the cells and power that the layout of release 1.1
spent without need, with every target of the requirements kept.
This record covers the baseline, the trial builds that decided each change,
and the build of the committed sources with its partial sign-off runs.
The later build of ``0495126``, with the solver's rule for saturated bins,
and its whole runs of the four levels are in the record Saturated
covariance bins, with the top's clock work that followed.
The release run, one ``make signoff`` of commit ``f8fb03a`` from a clean
checkout with the record renewed first, is in `Release 1.2 run`.

Baseline
--------

The baseline is the release 1.1 run's build of ``5a7d6c9``.
Power comes from its sign-off runs, and cells, area and hold buffers from
``make cell-report`` (``flow/scripts/cell_report.tcl``) on its routed
databases.

.. list-table:: Power at the locked workload, mW
   :header-rows: 1

   * - level
     - total
     - clock
     - sequential
     - combinational
     - leakage
     - macros
   * - lane
     - 57.35
     - 2.53
     - 3.60
     - 3.71
     - 1.85
     - 47.50
   * - top with lanes
     - 469.99
     - 3.17
     - 4.78
     - 3.27
     - 0.93
     - 458.76

The lane's macro power is 30.50 mW from the memories' Liberty and 17.0 mW
that the specification assumes (3.5 mW per 256x128, 1.0 mW per 32x46).
All 30.50 mW of the Liberty part is on the memories' clock pins, 2.96 mW
per clock pin at 1.1 GHz, which draw it on every edge whether the memory
is enabled or not.
The top's macro power is the eight lanes at their own runs' power.

.. list-table:: Cells and hold buffers of release 1.1
   :header-rows: 1

   * - figure
     - lane
     - top
   * - standard cells (logic, flip-flops, clock, hold, taps, ports)
     - 59,849 cells, 9,300.9 um2
     - 40,306 cells, 5,388.6 um2
   * - logic
     - 4,306.3 um2
     - 3,349.2 um2
   * - scan flip-flops
     - 4,081.3 um2
     - 1,563.6 um2
   * - clock cells
     - 883 cells, 193.1 um2
     - 211 cells, 47.6 um2
   * - hold buffers
     - 7,394 cells, 583.1 um2
     - 4,020 cells, 322.7 um2
   * - hold buffers by endpoint: scan input, functional, other
     - 6,523, 741, 131 (1 both)
     - 453, 3,164, 415 (12 in two classes)
   * - taps
     - 105.6 um2
     - 72.2 um2
   * - SLVT share of cells
     - 15.66%
     - 19.65%
   * - clock tree masters
     - 697 ``BUFx8`` and 99 ``BUFx12`` (SLVT), 87 clock gates
     - 183 ``BUFx12`` and 28 ``BUFx8``

"Other" hold buffers end at port buffers, repair buffers and inverters, or
logic gate inputs, where the script does not follow the cone further.

Causes and changes
------------------

Memory clocks.
The memories' clock pins were the largest single cost, so each memory is
now clocked through a clock gate enabled by its access, one gate for both
pins of a covariance bank (commit ``4272727``).
The sign-off bench stayed cycle-exact on every run.

Hold margin and where hold is repaired.
Release 1.1 repaired hold with 15 ps of margin on estimated wires, at the
top also on the global router's clock, which is 100 to 170 ps slow (design
review K7).
``flow/scripts/hold_estimate.tcl`` measured the placement estimate against
extraction on the routed lane of release 1.1 at the fast corner: over the
ends within 30 ps of a hold miss the estimate's slack was 0.1 ps lower in
the median and up to 28 ps higher at one end in a hundred (the largest on
the pilot memories' write data, whose nets span four macros), so no fixed
margin covers the estimate without padding every other end.
Release 1.2 repairs hold without margin before routing and then on
extracted wires with 3 ps of margin (``flow/scripts/route_hold_repair.tcl``),
the worst end-by-end gap between the flow's extraction and sign-off's.

Scan order.
In the released lane 6,523 of 7,394 hold buffers protected scan inputs.
The chains were stitched before the tree, with 8,002 of their links between
different leaves.
``flow/scripts/scan_restitch.tcl`` orders them again by leaf once the tree
is built, which left 577 such links.

Outline.
With fewer hold buffers the lane held 8,790 um2 of standard cells on the
old outline, 49.6% of its core and under the own check's 51%, so the
outline was derived again at 52% (``6d0baeb``).

Not changed.
The accumulate loop's forwarded sums (about 0.55 mW of the lane's 3.6 mW of
flip-flop power) are loaded every cycle, but they sit on the one-cycle loop,
and a gate there would move the clock at the loop's end; the power goal was
met with more than 20 mW to spare, so they stay ungated.
Threshold-voltage recovery (the flow's power recovery) hands all spare
setup slack to power, which this release does not trade; the SLVT share
stays under its ceiling.
The clock trees keep ``BUFx8`` and ``BUFx12``, because the top's register
trees are built from the lane tree's buffers so that the two track between
the corners; their slews are far under the Liberty limit.

Trial builds
------------

Each trial ran the flow on a copy of the sources under ``/var/cache``, with
the stage named, and was judged at the stage where its change acts.
Hold buffers are counted after the last stage.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - lane hold buffers
     - result
   * - 1
     - memory gates (two per bank), hold margin 15 ps
     - 7,228
     - flow setup +14.8 ps; only the read pin of each bank was held off the
       tree and its write pin got a tree of its own, so the two were
       clocked apart, and in a second build the loop's write data missed by
       27 ps after the tree, before repair; one gate per bank followed
   * - 2
     - one gate per bank, hold margin 0, routed repair
     - 4,034 (1,626 in the routed repair)
     - the routed repair used the ``xp`` hold cells that the flow bars and
       padded ends that met; the repair now bars them and buffers only ends
       that miss (``-hold_missed_only``)
   * - 3
     - as 2, fixed
     - 2,695
     - lane sign-off power 28.9 mW, setup +21.1 ps, hold +1.6 ps; the top's
       route gate stopped on -27.6 ps of hold on the global routes, whose
       clock is slow, so the top's floor there became -50 ps; top 757 hold
       buffers
   * - 4
     - scan order by leaf
     - 1,506 (319 at scan inputs)
     - lane sign-off setup +18.7 ps, hold +0.6 ps, power 28.86 mW; top
       822; utilization 49.6%
   * - 5
     - outline at 52%
     - 1,596
     - utilization 51.76%; sign-off setup +20.9 ps, hold +5.5 ps, power
       28.83 mW, drop 0.58%; top 793, every own layout check passing; the
       ``dwell`` ECO added 4 cells in the lane and 100 at the top (13
       swept), both proved equivalent
   * - 6
     - memory gates two levels up (design review P5)
     - 1,146
     - memories 8 to 21 ps behind the registers at the slow corner (35 to
       46 ps in build 5); flow setup +6.4 ps
   * - 7
     - lane setup margin 10 ps
     - 1,171
     - flow setup +26.2 ps, utilization 51.68%

The end-by-end comparison of build 5's lane with its sign-off run
(``scripts/hold_gap.py``): over the 878 ends under 20 ps of hold slack in
the flow at the fast corner, sign-off's slack was at most 2.8 ps lower and
0.3 ps lower in the median, alike in both modes; at the slow corner no end
was under 20 ps.

Top clock check
---------------

On the build of the committed sources the own clock check at the top
failed first at both corners: the middle register tree (3,940 registers)
stayed 5.2 / 3.3 ps late after the balance stage's one-step search, and
single registers came up to +14.8 ps (slow) and +13.9 ps (fast) from their
lane's pin plus insertion, against 10 ps.

.. code-block:: text

   clock balance: clkdist_leaf_centre tree: 636.8 / 438.4 ps before, 636.8 / 438.4 ps after, target 631.6 / 435.1 ps
   FAIL  top slow: registers at the lanes within 10 ps of lane pin plus insertion: worst +14.8 ps at lane_sum[53]$_DFF_P_/CLK (u_lane1)

Three attempts, each at another cause:

1. Every mix of threshold voltages for a tree of four cells or fewer
   (``a9aadbf``): the middle tree came to 630.4 / 436.3 ps against 631.6 /
   435.1 ps, and the worst register to +8.3 ps (slow) and +11.8 ps (fast).
   Kept.
2. Each tree aimed by the middle of its registers' spread rather than their
   mean: the middles lay within 1 ps of the means and every tree took the
   same cells. Not kept.
3. Each lane pin's leaf and branch chosen to centre the top registers that
   talk to that lane, within 4 ps of the pins' mean at both corners: lanes
   0 and 3, whose pins are the earliest (301.0 and 301.5 ps at the fast
   corner), had no better option, because a threshold-voltage step moves
   the slow corner about 2.5 times as far as the fast one. Not kept.

The miss stays in ``signoff/pending`` with its best figure, +11.8 ps at the
fast corner at ``lane_present[1]`` against lane 0.
The top's registers spread over 15.2 ps at the fast corner after routing
(429.6 to 444.8 ps, mean 436.3 ps), further on the late side, where the
tree builder bounds the skew at 6 ps on estimated wires.

Build of the committed sources
------------------------------

The flow ran from an empty build folder at 6 threads on the sources of
``a9aadbf`` (``make final-top``, then the ``dwell`` ECO and the own layout
checks), and sign-off ran on it with ``--only``: the lane with ``power``,
``slack``, ``ir``, ``clocks``, ``electrical``, ``placement``, ``routing``
and ``goals`` (all passed), the top with the same checks (all passed but
``goals``, which needs the bench's figures).
No whole run, ``drc``, ``lvs``, ``gatesim`` or ``levels`` ran on it.
The top's partial run had no whole lane run beside it, so its power is the
top's own cells only; the chip figure below adds eight lanes at the lane's
own run's power, as sign-off does.

.. code-block:: text

   chest_lane figures: die_area_um2=23573 core_area_um2=22914 cell_area_um2=8675.7 power_mw=29.176 setup_slack_ns=0.030007 hold_slack_ns=0.006376
   chest figures: die_area_um2=2.4206e+05 core_area_um2=1.3571e+05 cell_area_um2=5061.4 power_mw=11.04 setup_slack_ns=0.032155 hold_slack_ns=0.001547
   PASS hold buffers: 1171, at most 1848
   PASS hold buffers: 749, at most 1005
   PASS  utilization 51.68% (standard cells over core less macros, 51.0 to 53.0%)

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.1 (``5a7d6c9``)
     - release 1.2 build of ``a9aadbf``
   * - lane power: total, clock, sequential, combinational, leakage, macros
     - 57.35, 2.53, 3.60, 3.71, 1.85, 47.50 mW
     - 29.18, 2.20, 3.74, 3.86, 1.95, 19.38 mW
   * - top's own power: total, clock, sequential, combinational, leakage
     - 11.22, 3.17, 4.78, 3.27, 0.93 mW
     - 11.04, 3.25, 4.81, 2.98, 0.80 mW
   * - chip power
     - 470.0 mW
     - 244.5 mW (11.04 + 8 x 29.18)
   * - lane hold buffers: all, scan input, functional, other
     - 7,394, 6,523, 741, 131
     - 1,171, 187, 858, 126
   * - top hold buffers: all, scan input, functional, other
     - 4,020, 453, 3,164, 415
     - 749, 16, 660, 73
   * - lane area: logic, scan flip-flops, clock, hold, taps, all standard cells
     - 4,306, 4,081, 193, 583, 106, 9,301 um2
     - 4,288, 4,090, 166, 97, 104, 8,780 um2
   * - top area: logic, scan flip-flops, clock, hold, taps, all standard cells
     - 3,349, 1,564, 48, 323, 72, 5,389 um2
     - 3,353, 1,566, 49, 63, 71, 5,133 um2
   * - lane die and core
     - 24,358 and 23,688 um2
     - 23,573 and 22,914 um2
   * - top die and core
     - 249,559 and 139,870 um2
     - 242,063 and 135,710 um2
   * - lane utilization
     - 52.36%
     - 51.68%
   * - lane setup (``func`` SS) and hold (FF), ``func`` and ``shift``
     - +27.2 ps; +6.4 / +6.4 ps
     - +30.0 ps; +6.4 / +6.4 ps
   * - top setup (``func`` SS) and hold (FF), ``func`` and ``shift``
     - +36.1 ps; +2.2 / +2.4 ps
     - +32.2 ps; +1.5 / +1.6 ps
   * - flat timing (``make flat-timing``): setup at SS, ``func`` and
       ``shift``; hold at FF, ``func`` and ``shift``
     - +18.6 and +698.6 ps; +5.6 and +5.9 ps
     - +24.3 and +847.4 ps; +3.3 and +3.2 ps
   * - TNS at both levels
     - 0
     - 0
   * - SLVT share: lane, top
     - 15.66%, 19.65%
     - 20.48%, 16.13%
   * - static drop: lane; top (with the lanes' power)
     - 0.67% / 0.70%; 1.85% / 1.68%
     - 0.58% (worse rail); top 0.90% (worse rail) with the lanes' power,
       from a run of ``ir``, ``levels`` and ``grid`` beside the lane's whole
       run
   * - top clock check: pins, worst register, port registers' mean
     - 3.9 / 4.1 ps; +6.9 / -7.5 ps; +0.2 / -0.6 ps
     - 3.4 / 3.6 ps; +8.3 / +11.8 ps (fails at FF); +0.4 / +2.6 ps
   * - ``dwell`` ECO cells: lane, top
     - 5, 106
     - 4, 104 (15 swept)

The lane's SLVT share rose with the 10 ps setup margin, which upsized and
swapped cells on the longest paths; it stays under the 32% ceiling, and
the lane's leakage rose from 1.85 to 1.95 mW.

Lane record and whole run
-------------------------

The lane's record was renewed on this build in a run of its own
(``--only bench,size,placement,routing,power,slack,constrained,exceptions
--record``, 14 figures written), and a whole run of the lane followed on
the same build:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS chest_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That run is not the release run: the top's and the ``dwell`` levels'
whole runs, and ``make signoff`` from a clean checkout, are still to come.

A run of the top's ``ir``, ``levels`` and ``grid`` beside the lane's whole
run passed all three, with a static drop of 0.90% on the worse rail
(release 1.1: 1.85% on VDD at the west channel node), now that each lane
draws 29.2 mW.
A dry run of CI on a fresh clone of ``279d815`` with an empty home folder
ended ``ci: 30 passed, 0 failed`` in 12 min 27 s.

The ``eco_cells`` rows of both ``dwell`` levels were renewed by runs of
``frozen`` and ``goals`` alone (lane 4, top 104 cells; ``frozen`` passed at
both levels against the new base), and a whole run of the ``dwell`` lane
followed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chest_lane_dwell: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``dwell`` top's record run (``--only bench,size,frozen,placement,
routing,power,slack,constrained,exceptions --record``) failed ``slack`` and
was stopped before it wrote its record:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 269 s
           fail hold/func/FF: -0.003573 ns (at least 0), u_lane2/fit_dwell[1] to lane_present[7]$_DFF_P_/D; 1 of 10274 endpoints miss

The path is the ECO's new one from the dwell bits into the fit's presence
mask. In release 1.1 the base's 15 ps of hold margin left delay on that
register's input, and the ECO script repairs no hold, so its changed nets
now need a hold repair on extracted wires within the 150-cell budget. The
miss stands in ``signoff/pending``.
