Clock structure of release 1.1
==============================

Release 1.0 split the lanes' tree and the top's register tree at the clock
port and brought the registers to the lanes' pins plus insertion by a chain
of buffers there.
Its own clock check failed at both corners (lane pins 11.6 / 14.2 ps apart,
single top registers up to +23.8 / -22.5 ps from their target), since the
chain scaled between the corners like cells and the lanes' path like wire
and cells, and the derates acted on two paths that shared almost nothing.
Release 1.1 replaces it with a distribution whose paths to the lane pins
and to the roots of the top's register trees are built alike
(specification, Clock structure), reviewed first (design review C1 to C9).
The builds below were trial builds of the working tree at 6 threads, on
the routed lane of release 1.0, with the top rebuilt from the stage that
changed (UTC, 25 December 2026).
Every figure is the own clock check's, with the derates, at the slow and
the fast corner (slow / fast).

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - stage
     - lane pins apart
     - registers at the lanes, worst
     - port registers' mean
   * - 1
     - first plan: trunk and H-tree to column nodes in the strip, branches
       of one length by the router's length targets, one register tree a
       column
     - tree (estimated)
     - 27.3 / 23.9 ps
     - -21.1 / -24.4 ps
     - -0.5 / -8.8 ps
   * -
     -
     - routed
     - 54.0 / 45.0 ps
     - +38.4 / -30.4 ps
     - +5.9 / -5.0 ps
   * - 2
     - channel nodes in the vertical channels between the columns, so that
       the branches to the south and the north pins are L-shaped and equal
       by geometry; west, middle and east register trees
     - tree (estimated)
     - 2.5 / 2.3 ps
     - +8.3 / -6.3 ps
     - +4.4 / -1.4 ps
   * -
     -
     - routed
     - 18.1 / 15.3 ps
     - +38.1 / +27.5 ps
     - +22.2 / +13.1 ps
   * - 3
     - the top's clock nets routed on M6 and M7
     - routed
     - 27.9 / 23.1 ps
     - +32.3 / +21.5 ps
     - +15.7 / +7.1 ps
   * - 4
     - four times the spacing in the distribution's rule
     - routed
     - 24.8 / 21.5 ps
     - +26.0 / -19.0 ps
     - +10.1 / +3.1 ps
   * - 5
     - channel nodes 20 um below the midpoint
     - routed
     - 8.9 / 8.1 ps
     - +19.9 / -15.0 ps
     - +9.2 / +2.6 ps
   * - 6
     - clock balance on the routed top by threshold voltage
     - final
     - 4.3 / 4.7 ps
     - +6.0 / -8.9 ps
     - +1.0 / -0.1 ps
   * - 7
     - the rule's double width taken off, four times the spacing kept
     - tree (estimated)
     - 17.3 / 15.3 ps
     - +12.5 / -19.8 ps
     - +1.6 / -5.2 ps
   * -
     -
     - routed
     - 10.9 / 10.2 ps
     - +21.9 / +14.4 ps
     - +10.1 / +2.7 ps
   * - 8
     - build 7 with the clock balance: the structure as committed
     - final
     - 3.5 / 3.5 ps
     - +6.7 / -6.7 ps
     - +1.5 / -0.1 ps

Build 1 did not hold through routing.
The estimate does not see the turns that the router's length target asks
for, so the north pins looked 26 ps late after the tree, and the detailed
router added no turns at all: the branches to the south pins kept 0.8 fF
of wire against 19 to 24 fF to the north.
Routing also took the west half's H-tree wires round the 3,760 registers
in the middle of the strip, 10 ps slower than the east half's.
The length targets are set by a command of the router alone, so they were
dropped with the build.

Build 2 puts each node where the pins of two columns are equally far, in a
vertical channel halfway up, and met every limit after the tree.
After routing the south pins came up to 18 ps after the north ones.
In build 4 the extracted branches were equally long (164 to 172 um), but
those to the south ran along the top of the strip, where the wires beside
them added 4 to 9 fF, and some were taken down to M5:

::

    clkdist_south_0_net  total 168.1 um  M7 5.8  M6 87.1 M5 75.0
    clkdist_north_0_net  total 168.0 um  M7 79.9 M6 88.0

Builds 3 and 4 keep the clock on M6 and M7 and give its wires room, which
made the four north pins equal to 0.6 ps and the west and east halves
equal, but left the south pins 10 to 25 ps late.
Build 5 lowers the channel nodes by 20 um, so that the north branches carry
the strip's extra load as 40 um more of the same wire.
Build 6 adds the balance stage and passes, with the worst register 8.9 ps
from its target at the fast corner.
Without the double width (build 7) the routed clock comes 20 to 30 ps
earlier than its estimate after the tree, and the pins 10.9 ps apart
before the balance, but the balance leaves the worst register 6.7 ps from
its target at both corners, and the wires take fewer tracks, so build 8 is
the structure as committed.
It was built again from the tree on the committed scripts, with the same
figures.

The global router's estimate of the distribution is 100 to 170 ps slower
than its routed and extracted wires in every build (build 5: lane pins 539
to 583 ps after global routing, 432 to 441 ps routed), so figures after
global routing were recorded in the builds' logs and not used.
The hold repair on the global routes works on that estimate and inserted
3,063 hold buffers in build 8, against 1,468 in release 1.0.

Own checks on build 8
---------------------

On build 8 every own check that ``make signoff`` runs passed, one after the
other (11:52 to 12:05): the equivalence of the routed top with its RTL, the
scan shift of every chain and the four-state reset, utilization, SLVT share
and both clock checks with their failing cases, flat timing at both corners
in both modes, the ``dwell`` ECO of both levels with the equivalence of
each ECO netlist, the same checks on the ``dwell`` layouts, and the
hand-off views of both revisions.
The ECO added 5 cells to the lane and 102 to the top (0 moved, 48 swept),
and the ``dwell`` top's clock check gave:

::

    PASS  top slow: 8 lane clock pins within 3.8 ps, u_lane2 421.4 ps to u_lane1 425.2 ps (at most 10)
    PASS  top slow: registers at the lanes within 10 ps of lane pin plus insertion: worst +6.9 ps at u_axil_regs.ready_q[2]$_DFF_P_/CLK (u_lane2)
    PASS  top slow: 1722 port registers centred on lane pin plus insertion: mean offset +1.5 ps (within 10)
    PASS  top fast: 8 lane clock pins within 3.6 ps, u_lane2 292.4 ps to u_lane0 296.0 ps (at most 10)
    PASS  top fast: registers at the lanes within 10 ps of lane pin plus insertion: worst -6.8 ps at u_dispatch.lane_dsc_data[48]$_DFF_P_/CLK (u_lane0)
    PASS  top fast: 1722 port registers centred on lane pin plus insertion: mean offset -0.2 ps (within 10)

Release 1.1 run
---------------

``make NUM_CORES=6 SIGNOFF_JOBS=10 signoff`` ran in a fresh clone of commit
``9263ff0`` with an empty build folder, writing new records, from 11:57
(UTC, 25 December 2026).
The layouts came out as in build 8, with the same own clock check figures.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``chest_lane``, whole run
     - SIGNOFF PASS, 27 checks, figures as in release 1.0 (setup +27.2 ps,
       hold +6.4 ps); ``lock`` not compared, since no ``../shared`` stood
       beside the clone, and ``--only lock`` passed on the same build
   * - ``chest``, whole run
     - SIGNOFF FAIL, 27 passed, ``ir`` failed; setup +36.1 ps, hold
       +2.0 ps, 470.0 mW, slew 0.245 ns at most
   * - own checks of both revisions
     - all passed, the own clock check at the top among them
   * - ``chest_lane_dwell``, whole run
     - SIGNOFF PASS, 29 checks; ``frozen`` unchanged, 5 cells added by the
       ECO, setup +27.2 ps, hold +6.4 ps
   * - ``chest_dwell``
     - not run: ``make signoff`` was stopped when it began, to run the top
       again with the fix below

::

    FAIL  ir           1 of 2 items passed, 1610 s
            fail drop/VSS: 2.1451 % (at most 2), 13.5 mV at clkdist_north_1 (177.822, 103.68)

The drop map put the worst nodes on one row of the west channel node's
clock island, where detailed placement had set five branch buffers side by
side (10.6 to 13.5 mV, against about 10 mV at the lanes' own worst
points), so that their current ran along about 2 um of the row's M1 rail to
the next strap.
Commit ``9e11285`` moves the cells of each channel node one to a row of
the island on the routed top, with every other cell locked and only their
nets routed again, before the balance stage.
On build 8 the own clock check still passed after it (pins 3.9 / 4.1 ps
apart, worst register +6.9 / -7.5 ps, port registers' mean +0.2 / -0.6 ps).
The clone was then brought to ``9e11285`` and the top rebuilt from its
final stage (15:10 to 15:19), and ``signoff run signoff/chest.toml --only
ir,slack,electrical,routing`` on that build passed all four (15:19 to
15:42), beside the own clock check and flat timing:

::

    PASS  electrical   13 of 13 items passed, 297 s
    PASS  slack        42 of 42 items passed, 298 s
    PASS  routing      6 of 6 items passed, 776 s
    PASS  ir           2 of 2 items passed, 1092 s
    drop/VDD pass 1.8522 % (at most 2), 11.7 mV at clkdist_north_1 (177.822, 103.95)
    drop/VSS pass 1.684 % (at most 2), 10.6 mV at u_lane5 (259.686, 280.773)

The own clock check gave pins 3.9 / 4.1 ps apart, the worst register
+6.9 / -7.5 ps from its target and the port registers' mean +0.2 / -0.6 ps,
and flat timing +18.6 ps of setup at the slow corner and +5.6 ps of hold at
the fast one.
The west channel node is still the top's worst point on VDD.
On the same build the ``dwell`` ECO then ran on the fixed base (106 cells
added at the top, 0 moved, 48 swept), its equivalence with the patched RTL
passed, and the own checks of the ``dwell`` layouts passed: the top's clock
check with pins 4.0 / 4.5 ps apart, the worst register +7.0 / -8.1 ps and
the port registers' mean +0.1 / -0.8 ps, and flat timing with +18.5 ps of
setup and +5.9 ps of hold at the fast corner, and ``make handoff`` built
the views of both revisions.
The whole runs of the fixed top and of its ``dwell`` revision were not run
in this round.
They ran in the release run of ``5a7d6c9`` (`Release 1.1 run`).

Before and after
----------------

Release 1.0 is the release build of commit ``f2e5dea``; release 1.1 is
the release run's build of commit ``5a7d6c9`` (`Release 1.1 run`), whose
top is that of ``9e11285``. The insertion delays, clock power and hold
buffers come from ``make insertion-report`` on that build, the other
figures from its flat timing and own checks.
Flat figures are from the project's flat timing of the whole chip, the
clock network's power from the top's own cells at the default activity.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - lane clock pins, mean late arrival with derate
     - 474.3 / 319.4 ps
     - 423.0 / 294.4 ps
   * - the same without derate
     - 451.7 / 304.2 ps
     - 402.9 / 280.4 ps
   * - top ``clk`` registers, mean with derate
     - 684.1 / 443.2 ps
     - 621.7 / 426.5 ps
   * - the same without derate
     - 651.5 / 422.1 ps
     - 592.1 / 406.2 ps
   * - ``axil_clk`` registers, mean with derate
     - 683.7 / 440.4 ps
     - 623.5 / 429.1 ps
   * - lanes' registers, mean with derate, flat
     - 676.2 to 688.1 / 445.1 to 459.8 ps
     - 627.7 to 632.0 / 425.4 to 430.6 ps
   * - lane pins apart
     - 11.6 / 14.2 ps
     - 3.9 / 4.1 ps
   * - registers at the lanes, worst
     - +23.8 / -22.5 ps
     - +6.9 / -7.5 ps
   * - port registers' mean
     - +10.4 / -10.0 ps
     - +0.2 / -0.6 ps
   * - flat setup, ``func`` slow / ``shift`` slow
     - +14.5 / +707.4 ps
     - +18.6 / +698.6 ps
   * - flat hold, ``func`` fast / ``shift`` fast
     - +8.9 / +5.8 ps
     - +5.6 / +5.9 ps
   * - worst setup top to lane, flat, slow
     - +76.9 ps, clocks 684.8 ps at the start and 595.4 ps at the end
       (``u_dispatch.lane_dsc_data[9]`` to ``u_lane7``)
     - +176.2 ps, clocks 623.2 ps and 551.7 ps
       (``u_solver.u_writer.slv_wr_data[45]`` to ``u_lane4``)
   * - worst setup lane to top, flat, slow
     - +114.4 ps, clocks 671.6 ps and 599.7 ps
       (``u_lane7`` to ``u_axil_regs.sat_flags[7]``)
     - +99.5 ps, clocks 625.2 ps and 550.6 ps
       (``u_lane1`` to ``u_est_out.est_data[45]``)
   * - worst hold lane to top, flat, slow
     - +21.7 ps
     - +76.4 ps
   * - hold buffers at the top
     - 2,608
     - 4,020
   * - clock network power of the top's cells, slow / fast
     - 3.26 / 5.17 mW
     - 3.21 / 5.11 mW

The clocks at the start and end of a path are late and early arrivals
before the common path's pessimism is removed.
The lane pins and registers moved 50 to 60 ps earlier at the slow corner,
and the difference between the launch and the capture clock of the worst
top-to-lane path fell from 89 to 72 ps.
The worst hold at the fast corner is 3.3 ps lower in ``func`` mode and
0.1 ps higher in ``shift``.

Not checked
-----------

- Coupling between ``clk`` and ``axil_clk`` (design review C1): the
  closest parallel run of the two distributions is 0.29 um apart over
  10.9 um, on M5 (``clkdist_axil_foot_net`` beside
  ``clkdist_branch_centre_net``). Sign-off's timing has no crosstalk.
- The balance stage picks from three threshold voltages; no build was made
  with another node height than 20 um.
- Left as they are after the review of the revised structure (design
  review K2, K6, K7): the middle tree parts from every lane at the centre,
  the balance stage moves a tree one cell at a time (the west tree ended
  3.8 ps from its target at the slow corner), and the global-route step
  repairs hold on the router's estimate of the clock, which added about
  1,400 hold buffers against release 1.0.
