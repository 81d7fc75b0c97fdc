Saturated covariance bins
=========================

Each part of a covariance bin saturates on its own (Channel estimator
specification, Covariance).
A clean one-path channel at 83 PRBs put r(0) of 31 of its 32 subbands at
4194303 while r(1) and r(2) stayed below the rail, and the solver kept the
nearly singular matrix: its pivots passed the threshold and the taps of a
pilot position came out at the 16-bit limit.
This record covers the rule that mends it, the tests, the layout built on
the changed solver with the ``dwell`` ECO carried on it, and the sign-off
runs of the four levels.

Fault and rule
--------------

The channel is descriptor ``0x2DCB53`` (83 PRBs, three DMRS symbols at slot
positions 2, 7 and 11) with one path of amplitude A, a delay of 0.365 /
4096 of a symbol and 0.022 turn a symbol of Doppler, and no noise.
Subband 5 at A = 19,436 read r(0) = (4194303, 0), r(1) = (4150272, -4669)
and r(2) = (3873584, -8696), with pivots 66,558, 3,376 and 1,283 against a
threshold of 255.

The solver now writes the interpolation taps for a subband with any part of
any bin at either end of the 23-bit range (Channel estimator
specification, Solve).
The front end flags the subband as its bins arrive, and the flag joins the
empty and pivot tests in the register that already held them, so no cycle
moves.
Subbands without such a bin are solved as before, and every locked case
file but the expected estimates of lanes 1 and 3 of ``mixed`` came out of
the mended model unchanged.

.. list-table:: NMSE over the 10,956 data resource elements, reference model
   :header-rows: 1

   * - A
     - lags at the rail
     - before
     - after
   * - 12,000 to 16,000
     - none
     - -35.4 dB
     - -35.4 dB
   * - 19,000
     - r(0)
     - -37.0 dB
     - -50.8 dB
   * - 19,400
     - r(0)
     - -29.5 dB
     - -50.8 dB
   * - 19,436
     - r(0)
     - -4.5 dB
     - -50.8 dB
   * - 19,800
     - r(0), r(1)
     - -4.7 dB
     - -50.8 dB
   * - 21,000 to 32,000
     - r(0), r(1), r(2)
     - -44.6 dB
     - -50.8 dB

Tests
-----

``test_clean_channel_at_every_pilot_level`` runs that channel at ten levels
from 12,000 to 32,767 and four more shapes (106 PRBs with one and two DMRS
symbols, 50 and 40 PRBs) at levels where r(0), or r(0) and r(1), reach the
rail, and asks for -30 dB NMSE at most.
On the model before the change it failed at 11 of its 18 levels (-3.4 to
-29.5 dB); after it, the levels below the rail give -35.4 dB and the others
-48.2 to -53.1 dB.
``test_saturated_bins`` takes every subset of lags with a part at either
rail, at 1 to 20 pilots and at 3, 4 and 5 taps, and bins one LSB inside the
range; the model before the change still solved 93 of 240 railed cases at
3 taps.
Four solver unit jobs with railed and inside bins were added; the solver
RTL before the change failed the 3, 4 and 5-tap benches with 144, 88 and 92
errors, and the changed RTL passes all three.

The rule was reviewed by working cases through the model (Design review,
B1 to B3).
Two faults that the review showed are left: the floor of the product shift
gives the same near-singular solve at -40 to -48 dBFS with no bin at the
rail, below the accuracy figures' level range, and at 0 dB SNR near full
scale the rule gives up a solve that was well conditioned.
A solved subband of a clean channel below the rail stays worse than the
interpolation taps would be (-35.4 against -51.3 dB at 83 PRBs), since the
loading of r(0) / 64 assumes noise; no test asks for more.

Build on the changed solver
---------------------------

The design was built again from an empty build folder at 6 threads, and
the lane came out as before (its sign-off figures equal those of the build
of ``a9aadbf``), since the solver sits at the top.
The first builds of the top and of the ``dwell`` ECO on it stopped five
times in the project's own steps, each at a cause of its own:

.. list-table::
   :header-rows: 1

   * - what stopped
     - cause
     - fix
   * - the ECO added 277 cells at the top, limit 150
     - synthesis of the ``dwell`` RTL encoded the multiply unit's 17
       operand registers otherwise than the base's, and the patch copied
       128 gates of that logic
     - the patch keeps the base's logic in units whose RTL the ``dwell``
       patch leaves (``46649c8``); 48 gates again
   * - the ECO's timing check: hold -14.3 ps at FF in ``shift`` mode, the
       base -18.0 ps, on ``s_axil_rdata`` to its port
     - in ``shift`` mode the AXI4-Lite outputs count from the ``clk``
       registers' mean arrival, which the flow's own mode never timed, and
       the middle register tree came out 19 ps late at FF
     - the flow mode holds those outputs to that reference too
       (``116b944``)
   * - own clock check +25.2 ps on the first build, 1,507 hold buffers at
       the top (limit 1,005) on the second
     - the spine stage put one buffer on the middle tree although it
       needed -6.0 / +0.3 ps, which left it +21.5 / +8.7 ps late; the
       balance stage can only slow a tree
     - a tree at its target keeps no spine (``99dbed5``); 782 hold
       buffers, worst register -11.7 ps
   * - the route gate stopped on one gcell edge
     - the gate took an edge's tracks as the adjusted capacity over 0.75,
       while the router rounds that capacity down: 11 of 11 tracks read
       as 10.7
     - the gate takes the largest track count that rounds to the
       capacity (``99dbed5``); detailed routing left no violation
   * - the ECO's timing check: setup -12.7 ps at SS to
       ``lane_present[12]``
     - the ECO session set no dont-use list, and its slew repair put a
       hold delay cell (136 ps) on lane 4's presence path; its hold repair
       on the global route's estimate had left 132.7 ps of hold margin
     - the flow's barred cells are barred in the ECO, and its hold repair
       runs on extracted wires (``3fe8940``)

The ECO then adds 129 cells at the top (48 gates, 64 repair and 17 hold
buffers, 17 gates swept) and 4 in the lane, and its timing check passes at
both corners in both modes (setup +19.9 ps at SS, hold +4.3 ps at FF).
Because the ECO keeps the base's logic in the solver, the ``dwell`` top's
layout is compared with the base's synthesized netlist and the patch
(``make netlist-eco-top``), and the equivalence checker proves the ECO
netlist equal to the patched RTL with the base's synthesis stages as its
guide; with the stages of the ``dwell`` synthesis it found no relation
between the registers in 20 minutes and stopped undecided.

Clock check
-----------

With no spine on the middle tree, the balance stage put every register tree
within 3.2 ps of its target, and the own clock check's worst single
register moved from +25.2 ps (the first build of the change) to the early
side:

.. code-block:: text

   clock balance: clkdist_leaf_centre tree: 618.0 / 429.5 ps before, 622.9 / 431.1 ps after, target 622.0 / 430.0 ps, cells _L _SL
   FAIL  top slow: registers at the lanes within 10 ps of lane pin plus insertion: worst -10.3 ps at u_axil_regs.sat_flags[3]$_DFF_P_/CLK (u_lane3)
   FAIL  top fast: registers at the lanes within 10 ps of lane pin plus insertion: worst -11.7 ps at u_axil_regs.ready_q[5]$_DFF_P_/CLK (u_lane5)
   PASS  top fast: 1722 port registers centred on lane pin plus insertion: mean offset +1.2 ps (within 10)

The miss stays in ``signoff/pending`` after this fourth attempt; the spread
of single registers within their trees and the 6 ps between the lane pins
leave no room in the 10 ps.

Where the spread comes from was read afterwards on the routed top of the
same build, register by register with the leaf buffer that drives it:

.. list-table:: Register trees of the build of ``0495126``, clock arrival at SS / FF, ps
   :header-rows: 1

   * - tree
     - registers
     - leaf buffers
     - spread after the tree builder (estimate)
     - spread routed and extracted
   * - middle
     - 3,977
     - 91
     - 4.7 / 5.3
     - 13.3 / 10.8
   * - west
     - 184
     - 11
     - 9.0 / 9.9
     - 10.2 / 9.2
   * - east
     - 32
     - 7
     - 12.3 / 12.1
     - 9.4 / 9.3

In the middle tree the routed leaf stage grows with the leaf's fanout (27
to 52 registers; the correlation of a leaf's mean arrival with its count is
0.43), which the tree builder's estimate does not show.
The west and east trees each spread over about 150 um of the strip, and
the half beside the tree's spine comes 7 to 10 ps earlier than the half at
the far end of the wire from it; the earliest registers of the check
(``sat_flags[3]``, ``ready_q[5]``) sit in the west tree's near half.
Before the balance stage the lane pins lay 13.3 / 11.3 ps apart, the north
lanes 4 and 5 latest, and the router's detours add to that: the branch to
lane 3 is 165.6 um of wire against 144.2 um to lane 2 beside it.
The balance stage's threshold-voltage steps then leave 6.0 / 5.6 ps.

Trial builds ran from the build's placement at 4 threads in a scratch
folder (none kept):

- The tree builder's clusters limited to 40 registers within 30 um took the
  middle tree's routed spread to 7.8 / 6.5 ps and the east tree's to
  1.2 / 1.9 ps, but the detailed router ran 78 um of lane 1's branch on M4
  below the strip's M6 wires, 13 um lower than in the build and 26 um
  longer in all (20.5 ps later at SS), and after the balance stage the pins
  lay 7.2 / 14.1 ps apart.
- Length limits on the distribution's nets, on top of that, made the
  distribution about 100 ps slower (lane pins 509 to 551 ps at SS before
  the balance stage, against 402 to 432 ps).

The global route's guides of the distribution's nets hold stretches of M2
to M5 in the build and in the trial alike (lane 1's branch: 28 um of M4
and 57 um of M2 in the build, 56 um of M4 in the trial), although the flow
gives clock nets M6 and M7, so the detailed router is free to take them.
The first trial, run again, gave the same lane pin arrivals.

A third trial held the distribution's nets to M6 and M7 by the place and
route tool's own per-net layer setting, with the clusters of the first
trial.
The lane pins then lay 13.9 / 12.2 ps apart before the balance stage and
6.0 / 5.7 ps after it, the middle tree spread 9.4 / 8.2 ps, and the own
clock check, run on the trial's database, passed at SS and missed by
0.2 ps at FF:

.. code-block:: text

   PASS  top slow: registers at the lanes within 10 ps of lane pin plus insertion: worst +7.7 ps at lane_cov[298]$_DFF_P_/CLK (u_lane6)
   FAIL  top fast: registers at the lanes within 10 ps of lane pin plus insertion: worst +10.2 ps at lane_cov[130]$_DFF_P_/CLK (u_lane2)
   clock balance: clkdist_leaf_centre tree: 619.5 / 432.1 ps before, 624.8 / 433.7 ps after, target 623.9 / 429.6 ps, cells _L _SL

The rest of the miss is the middle tree's mean, 4.1 ps late at FF: its two
cells' threshold-voltage choices cannot move the fast corner without
moving the slow one 2.5 times as far, and the lane pins' common arrival is
chosen before the trees', without regard to what the trees can reach.

A fourth trial, from the third one's detailed route, changed only the
balance stage: it scores each candidate arrival of the lane pins by the
worst pin's error plus the error that the middle tree's best mix of
threshold voltages leaves against the register target that the pins set.
It chose pins 4.0 ps from their arrival with the middle tree 2.6 ps from
its target, and the own clock check passed at both corners, at FF by
0.1 ps:

.. code-block:: text

   clock balance: lane pins chosen with the middle tree: worst pin 4.0 ps, tree 2.6 ps
   PASS  top slow: registers at the lanes within 10 ps of lane pin plus insertion: worst -8.4 ps at u_est_out.est_valid[1]$_DFF_P_/CLK (u_lane1)
   PASS  top fast: registers at the lanes within 10 ps of lane pin plus insertion: worst +9.9 ps at lane_cov[130]$_DFF_P_/CLK (u_lane2)
   PASS  top fast: 8 lane clock pins within 6.2 ps, u_lane2 298.4 ps to u_lane1 304.6 ps (at most 10)

The fix is therefore in three parts: leaf clusters of at most 40
registers within 30 um, the distribution's point-to-point nets held to M6
and M7 before global routing, and the lane pins' arrival chosen together
with the middle tree's reachable mean.
Only the clock arrivals were read on the trials; their timing, power and
routing were not checked.

The three parts in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three parts went into the flow as ``e1cc96c``: the clusters in
``CTS_ARGS``, the layer range through the hook ``hold_net_layers`` (the
place and route tool's own per-net setting, under ``tools/``) on the 58
distribution nets, and the lane pins' choice in the balance stage.
Built at 6 threads from the placement of ``0495126`` (``make handoff``),
the top came out as the 4-thread trial had (worst pin 4.0 ps, middle tree
2.6 ps), and the own clock check passed at both corners: pins within
6.1 / 6.2 ps, worst register -8.4 ps at SS and +9.9 ps at FF, port
registers' mean +1.0 / +2.8 ps.
The own layout checks then stopped on the top's hold buffers:

.. code-block:: text

   FAIL hold buffers: 1593, more than 1005

670 came from the repair after the tree, as before, 1 from routing, and
922 from the setup repair on the global routes, which also repairs hold
where it finds ends that miss: three passes of 154, 1 and 767 buffers, the
last on 287 ends.
Traced back on the routed top, 614 of the 1,593 sit behind lane outputs
and about 420 behind input ports, the paths whose clocks the balance stage
evens out only after routing.
An earlier trial build of the top with the tree builder's default clusters
(a scratch folder, not kept) had repaired 97 there, in one pass.
Scratch runs of the global route stage from the same tree, at 4 or 6
threads:

.. list-table:: Hold buffers of the setup repair on the global routes
   :header-rows: 1

   * - change to the setup repair or the stage
     - hold buffers
   * - none (the build of ``e1cc96c``)
     - 922
   * - ``-hold_margin -40``
     - 922
   * - ``-skip_last_gasp``
     - 922
   * - ``-skip_vt_swap``
     - 918
   * - ``-few_cells``
     - 896
   * - ``-skip_cell_moves``
     - 922
   * - without the distribution's layer range
     - 1,166

So the clusters, not the layer range, bring the extra repair, and no
option of the setup repair stops it.
The stage now lowers the hold uncertainty to -60 ps, below the worst hold
slack on the global routes (-36 ps), for the setup repair alone, and sets
it back from the constraints after it (``d77e351``); hold stays repaired
after the tree on the placement estimate and after routing on extracted
wires, as the stage intended.
The same commit adds a last step to the balance stage: with the register
trees in place, each lane pin takes the mix that puts its own registers'
earliest and latest nearest to pin plus insertion at both corners, with
all pins within 8 ps.

The build of ``d77e351`` (6 threads, from the tree of ``e1cc96c``) holds
672 hold buffers at the top (670 after the tree, 2 after routing; 782 on
the build of ``0495126``), and the flow's final report gives setup +22.2 ps.
Its clock check passes but for one figure:

.. code-block:: text

   clock balance: lane pins chosen with the middle tree: worst pin 4.0 ps, tree 2.0 ps
   clock balance: trim u_lane1/clk: leaf and branch _SL _L, 423.1 / 300.4 ps, worst register 10.4 ps (10.4 ps before)
   clock balance: trim u_lane4/clk: leaf and branch _L _SL, 422.4 / 298.4 ps, worst register 8.5 ps (9.5 ps before)
   PASS  top slow: registers at the lanes within 10 ps of lane pin plus insertion: worst +8.1 ps at lane_cov[207]$_DFF_P_/CLK (u_lane4)
   FAIL  top fast: registers at the lanes within 10 ps of lane pin plus insertion: worst -10.4 ps at u_axil_regs.ready_q[1]$_DFF_P_/CLK (u_lane1)

Lane 1's registers span +0.1 to +7.1 ps at SS and -10.4 to -2.3 ps at FF
from its pin plus insertion. Its pin would have to come earlier at FF by
0.4 ps and by no more than 2.9 ps at SS, and every mix of its two cells
moves the slow corner about 2.5 times as far as the fast one; the register
trees' mixes have the same ratio, while the wires that they make up scale
about 1.2 times.
The trial's pass at FF, by 0.1 ps, came from a layout whose global route
had placed 922 more cells; no part of the fix was found to steer it.
The miss stood in ``signoff/pending`` (``45e2594``).
On that build the top's whole run (``signoff run signoff/chest.toml -j 10
--record`` at ``45e2594``) ended ``SIGNOFF PASS chest: 29 passed``, with
setup +29.8 ps, hold +1.7 ps at FF, 244.98 mW for the block and a drop of
0.93% on VDD; its record rows are commit ``763c1aa``.
The ``dwell`` top's whole run was under way when the machine was shut
down, and its verdict was lost with the build folder.

Early leaves moved last
~~~~~~~~~~~~~~~~~~~~~~~

Lane 1's registers that came early at FF hang on three leaf buffers of the
west tree (``clkbuf_leaf_10``, ``11`` and ``12`` of
``clkdist_leaf_west_net``), and those registers sit at the early end of
the lane's span at SS too (at most +2.7 ps, as the step's result shows), so a
step of threshold voltage on their own leaf moves both corners the right
way; the lane pin's cells, which every register of the lane hangs on,
cannot.
Commit ``291fced`` ends the balance stage with that step: each clock
buffer that drives a register more than 8 ps from its lane's pin plus
insertion takes the threshold voltage that brings the worst of its
registers nearest, each register against every lane that it talks to.
The machine had been replaced, so the design was built again from an
empty build folder at 6 threads (``make NUM_CORES=6 handoff``, 00:12 to
00:31 UTC, 27 December 2026) on the sources of ``291fced``.
Up to the new step the balance stage printed the same lines as on the
build of ``d77e351``; then:

.. code-block:: text

   clock balance: leaf clkbuf_leaf_10_clkdist_leaf_west_net (10 registers at the lanes): _L, worst register 8.2 ps (10.4 ps before)
   clock balance: leaf clkbuf_leaf_11_clkdist_leaf_west_net (7 registers at the lanes): _L, worst register 8.3 ps (10.4 ps before)
   clock balance: leaf clkbuf_leaf_12_clkdist_leaf_west_net (9 registers at the lanes): _L, worst register 6.3 ps (8.2 ps before)
   clock balance: leaf clkbuf_leaf_60_clkdist_leaf_centre_net (15 registers at the lanes): _SL, worst register 8.0 ps (8.0 ps before)
   clock balance: leaf clkbuf_leaf_90_clkdist_leaf_centre_net (8 registers at the lanes): _SL, worst register 8.0 ps (8.0 ps before)
   hold on extracted wires: 3 buffers added, 673 in all

The own clock check (``make check-clock-top``) then passed at both
corners, and so did the ``dwell`` top's, whose ECO starts from this
routed top:

.. code-block:: text

   PASS  top slow: registers at the lanes within 10 ps of lane pin plus insertion: worst +8.1 ps at lane_cov[207]$_DFF_P_/CLK (u_lane4)
   PASS  top fast: registers at the lanes within 10 ps of lane pin plus insertion: worst -8.4 ps at u_est_out.est_valid[1]$_DFF_P_/CLK (u_lane1)
   PASS  top slow: 8 lane clock pins within 5.3 ps, u_lane4 422.5 ps to u_lane5 427.8 ps (at most 10)
   PASS  top fast: 8 lane clock pins within 6.1 ps, u_lane2 294.4 ps to u_lane1 300.5 ps (at most 10)
   dwell top: worst register +7.9 ps at SS, -8.2 ps at FF; pins within 4.6 / 6.1 ps

The pending row was dropped with the step.
The sign-off of these sources is in `Release 1.2 run`.

Retimed registers of the ``dwell`` top
--------------------------------------

The ``dwell`` top's configuration listed every register of the solver and
the phase fit as retimed. Run once without the entry (``--only rtl,equiv``,
447 s and 95 s), the comparison with the RTL reported 247 register bits of
30 registers, and the comparison with the ``dwell`` synthesis the 17
operand registers that the ECO keeps in the base's encoding:

.. code-block:: text

   fail registers: 247 of 4237 registers' next states differ from the RTL: u_phase_fit.lane[0], u_phase_fit.lane[1], u_phase_fit.lane[2], u_phase_fit.pos[0], u_phase_fit.pos[10] and 242 more
   fail macros: 3 of 2136 macro inputs differ from the RTL: u_lane6/slv_grant, u_lane5/slv_grant, u_lane0/slv_grant
   fail registers: 17 of 4273 registers' next states differ from the synthesised netlist: u_solver.u_core.u_multiply.op_c_re[0], ...

The 30 registers are the base's kind, and the solver's pilot count
(``nprb``, ``last_count``) and gain registers, which this synthesis also
encodes otherwise.
The entry now names exactly those 30 registers, as the RTL's registers
without bit indices: a first entry that named each bit
(``u_phase_fit.lane[[]0]`` and so on) matched no register of the RTL and
stopped the comparison.
The layout is compared with the base's synthesized netlist and the patch,
which took the 17 operand registers out of the second list, so none of
them needs the entry.
With both, ``equiv`` passed 6 of 6 items (72 s) and ``rtl`` 7 of 7
(883 s).

Sign-off runs
-------------

Each level's whole run with ``--record`` ran on the build of ``0495126``,
one at a time, 8 or 10 threads; the lanes' figures equal those of the build
of ``a9aadbf``.

.. code-block:: text

   SIGNOFF PASS chest_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_lane_dwell: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL chest_dwell (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS chest_dwell: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
     - ``dwell`` top
   * - setup at SS, hold at FF
     - +30.0 / +6.4 ps
     - +29.1 / +2.5 ps
     - +29.0 / +2.4 ps
   * - power, top with lanes
     - 29.2 mW
     - 244.7 mW
     - 244.7 mW (second run)
   * - static drop, worse rail
     - 0.58%
     - 0.91% (VDD)
     - 0.92% (VDD; second run)
   * - ECO cells added or moved
     -
     -
     - 129 (129 added, 0 moved)

The ``dwell`` top's first run passed every check but ``levels``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail chest_lane: no run of its own has judged this GDS; see 'signoff help levels'

The ``dwell`` lane's ECO had been run again after the ``dwell`` lane's own
run, when its hold repair moved after the detailed route; it added no
cell, and its DEF compares equal with the one that run judged, but the GDS
was written again as a new file.
So no lane run had judged the file that the top names, and the top's run
counted the top's own power only (11.3 mW) and its drop without the lanes'
currents; the record that it wrote (``runs/signoff.csv``) holds those
figures.
A second whole run of the ``dwell`` lane, on the GDS that the top names,
then ended ``SIGNOFF PASS chest_lane_dwell: 29 passed`` (its report gives
that file's SHA-256 as ``0372df1d...``, the same as the file in the build).
The ``dwell`` top's second whole run on it (commit ``7fe3978``, which only
drops the pending row of the first run's miss, 10 threads, 92 minutes)
ended ``SIGNOFF PASS chest_dwell: 30 passed``, with ``levels`` passing
(``build/signoff/chest_lane_dwell/report.json says PASS``).
It counted each lane with its run's 29.18 mW, so the ``dwell`` block draws
244.7 mW, the same as ``base``, and the drop is 0.92% on VDD (at the east
register tree's branch buffer) and 0.88% on VSS, against 2.0%.
Setup, hold, ECO size and the frozen checks gave the figures of the first
run (+29.0 ps, +2.4 ps, 129 cells added, 0 changes).
Its record in ``runs/signoff.csv`` replaces the first run's.

The own checks of ``make signoff`` ran beside them on the same build:
the equivalence of the routed top and of both ECO netlists with their RTL,
the scan shift of every chain and the four-state reset simulation, the
layout checks and flat timing of both revisions, and the drop split.
All passed but the own clock check at the top (above).
A dry run of CI on a fresh clone of ``0495126`` with an empty home folder
ended ``ci: 30 passed, 0 failed`` in 809 s.
