Release 1.0 run
===============

The release run builds and signs off both revisions of both levels with
``make signoff``: the base layouts from the RTL, the ``dwell`` revision's
ECO on the routed base databases, the hand-off views of both, one whole
``signoff run`` of each level at a time, and the project's own checks on
the layouts of both revisions.

Release 1.0 is commit ``ef5eae3``.
Its sources, scripts and configurations are those of commit ``f2e5dea``,
which this run built and signed off level by level, and the commits after
it add the run's records, the pending list's figures and documents only.

Dwell revision
--------------

The ``dwell`` revision drops the DMRS symbols that the descriptor marks as
in a dwell transition from the covariance and the phase fit (Channel
estimator specification, Dwell revision). It reads descriptor bits 24:22,
which the ``base`` revision ignores (Integration notes, Dwell revision).
Its RTL, model and tests are patches in ``eco/dwell`` (Dwell revision
sources), and the base sources are unchanged.
The ECO runs as scripted stages on the routed base databases (``eco.mk``,
``flow/eco/``).
The patched RTL is synthesized, the input cones of the changed registers
are copied into the routed database and placed and routed incrementally,
and each level's ECO netlist is proved equal to the patched RTL.
It adds no flip-flop, so the scan chains and clock leaves are the base's.
``signoff/chest_lane_dwell.toml`` and ``signoff/chest_dwell.toml`` judge
it with the same locked limits, a ``[frozen]`` table against the routed
base databases and a goal on the cells added and moved.

How it ran
----------

A fresh clone of commit ``88cf149`` with an empty build folder, built at 6
threads (UTC, 24 December 2026):

1. 20:47 to 21:04, ``make NUM_CORES=6 SIGNOFF_JOBS=12 SIGNOFF_FLAGS="--release
   --record" signoff``: the flows of both levels and the hand-off views were
   built, then both sign-off runs stopped at once with ``SIGNOFF ERROR: CI
   and releases compare figures with the record; write it in a run of your
   own``, since ``--release`` and ``--record`` cannot be given together. The
   own checks ran after them.
2. ``signoff run signoff/chest.toml --only placement --record`` on that
   build renewed the top's placement figures in ``runs/signoff.csv``: the
   slew margin of commit ``3e9a50c`` had taken the cell area from 5,336.72
   to 5,204.58 um2 (2.5%, beyond the record's 2%). Committed as ``b86aed1``.
3. Commit ``f2e5dea`` added the ``dwell`` revision to ``make signoff`` and
   ``make handoff``. The clone was brought to it (``git pull``), and
   ``make NUM_CORES=6 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--release
   SIGNOFF_DWELL_FLAGS=--record signoff`` ran in the same build folder from
   21:35. No input of a base stage had changed, so the base stages were kept
   by their content stamps; the ``dwell`` ECO, its views and the hand-off of
   both revisions were built, and every sign-off run and own check ran.

The base levels ran with ``--release``. The ``dwell`` levels had no record
in ``runs/signoff.csv`` yet, so their whole runs wrote it (``--record``),
from 23:44 to 01:41. ``make signoff`` ended at 01:41 with every level in
SIGNOFF PASS and every own check passing but the clock check at the top
(``sign-off: not passed: checks-layout own-dwell``, both for that check).

After it, ``signoff run signoff/chest_lane_dwell.toml --release`` ran on
the same build with the record just written, from 01:41 to 02:15:
SIGNOFF PASS, 30 checks (``record`` among them: every main figure within
2% of the record).
``signoff run signoff/chest_dwell.toml --release`` followed on the same
build, from 02:42 to 04:04 on 25 December 2026, in a clone brought to the
release commit (``ef5eae3``, whose sources are those of ``f2e5dea``):
SIGNOFF PASS, 31 checks, ``record`` among them (18 of 18 items).

Results
-------

The verdict lines of the four ``--release`` runs, from their logs:

::

    SIGNOFF PASS chest_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS chest_lane_dwell: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chest_dwell: 31 passed; not applicable: antenna, rebuilt, faults


.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``chest_lane``, whole run, ``--release``
     - SIGNOFF PASS, 29 checks; setup +27.2 ps, hold +6.4 ps, 57.3 mW,
       drop 0.67% / 0.70%, die 24,358 um2 (goal 24,490); coverage 99.3% /
       97.7%, mutants 96.7% / 85%
   * - ``chest``, whole run, ``--release``
     - SIGNOFF PASS, 30 checks; setup +24.3 ps, hold +9.2 ps, 469.8 mW with
       the lanes, drop 1.47% / 1.68%, die 249,559 um2 (goal 250,000),
       worst slew 0.304 ns (0.32), drc and lvs clean, levels pass; coverage
       99.2% / 98.3%, mutants 96.7% / 95%
   * - ``chest_lane_dwell``, whole run, ``--record``
     - SIGNOFF PASS, 29 checks; setup +27.2 ps, hold +6.4 ps, 57.3 mW,
       drop 0.67% / 0.70%; ``frozen`` clock tree, pins, pin order, outline
       and placement unchanged; ``eco_cells`` 5 (goal 300); bench 12 of 12
       runs, the five ``dwell`` runs among them; coverage 99.3% / 97.7%,
       mutants 96.7% / 85%
   * - ``chest_dwell``, whole run, ``--record``
     - SIGNOFF PASS, 30 checks; setup +21.3 ps, hold +9.2 ps, 469.8 mW with
       the lanes, drop 1.47% / 1.68%, worst slew 0.304 ns; drc and lvs
       clean, levels pass (on the ``dwell`` lane's run); ``frozen`` clock
       tree, pins, pin order, outline and placement unchanged, every
       exception name used; ``eco_cells`` 106 (goal 150); bench 12 of 12
       runs; coverage 99.2% / 98.5%, mutants 100% / 95%
   * - ``chest_lane_dwell``, whole run, ``--release``
     - SIGNOFF PASS, 30 checks; the figures of its ``--record`` run, every
       main figure within 2% of the record
   * - ``chest_dwell``, whole run, ``--release``
     - SIGNOFF PASS, 31 checks; setup +21.3 ps, hold +9.2 ps (FF), 469.8 mW,
       drop 1.68% (the worse rail), drc 0 and lvs clean, ``frozen`` and
       ``eco_cells`` 106 as in its ``--record`` run, ``record`` 18 of 18
       items; coverage 99.2% / 98.5%, mutants 100% / 95%
   * - ECO
     - lane: 5 cells added, 0 moved, 0 flip-flops, 18 nets rerouted, 0 router
       violations; top: 106 cells added (48 gates, 58 buffers of the repair
       of the changed nets), 0 moved, 22 swept, 0 flip-flops, 180 nets
       rerouted, 0 router violations
   * - ``equiv-top``, ``equiv-eco-lane``, ``equiv-eco-top``
     - equivalent (base top; both ``dwell`` levels against the patched RTL)
   * - scan shift, lane and top, both revisions
     - pass (lane chains 2,791 / 2,791 / 2,791 / 2,790; top chains 11,694,
       the last 11,690); the case targets refuse a broken chain
   * - four-state reset, both revisions
     - pass
   * - flat timing, base
     - pass: ``func`` setup +14.5 ps (SS), hold +8.9 ps (FF); ``shift``
       setup +707.4 ps (SS), hold +5.8 ps (FF)
   * - flat timing, ``dwell``
     - pass: ``func`` setup +14.5 ps (SS), hold +8.9 ps (FF); ``shift``
       setup +707.4 ps (SS), hold +5.8 ps (FF)
   * - utilization, both revisions
     - 52.36% (51 to 53%)
   * - SLVT share
     - base lane 15.66%, top 20.14%, chip 16.00%; ``dwell`` lane 15.66%,
       top 20.15%, chip 16.00% (at most 32%)
   * - lane port registers, both revisions
     - pass: within 6.3 ps (SS) and 4.4 ps (FF) of their mean
   * - own clock check at the top, base
     - fail: lane pins 11.6 ps apart (SS), 14.2 ps (FF); single top
       registers up to +23.8 / -22.5 ps; port registers' mean +10.4 ps (SS,
       fails by 0.4 ps) and -10.0 ps (FF, passes); at most 10 ps each
   * - own clock check at the top, ``dwell``
     - fail: lane pins 12.0 / 14.0 ps; single registers +23.9 / -23.0 ps;
       port registers' mean +10.1 / -10.2 ps
   * - drop split
     - pass, both revisions: lane 0.67% / 0.70%, top 1.47% / 1.68%,
       together 2.14% / 2.39% (VDD / VSS; at most 1%, 2% and 3%); the case
       target refuses its three bad reports

The clock check's figures moved from the release candidate of commit
``dcaa851`` (lane pins 10.8 / 9.5 ps, port registers' mean +7.6 / -7.6 ps)
with the top's rebuild for the slew margin: the balance stage after
routing works on the layout that routing leaves, and its result has moved
between 9.4 and 14.2 ps over the builds recorded in
`Closure of the first full pass`.
The miss stays listed in ``signoff/pending`` with these figures.

Hold, against the candidate of commit ``dcaa851``:

.. list-table::
   :header-rows: 1

   * - hold
     - ``dcaa851``
     - release 1.0
   * - lane, whole run
     - +6.4 ps
     - +6.4 ps (same layout)
   * - top, whole run
     - +10.2 ps
     - +9.2 ps
   * - flat, ``func`` at FF
     - +8.9 ps
     - +8.9 ps
   * - flat, ``shift`` at FF
     - +2.9 ps
     - +5.8 ps

After the release: SOLVE_MAX during traffic
-------------------------------------------

The top's mutant draws had left one control mutant that a test could show:
the compare that keeps the longest solve in ``SOLVE_MAX`` stuck at 1, so
that the register holds the last solve time.
The chip testbench read ``SOLVE_MAX`` only at the end of a run, where the
last solve (an edge subband, 78 cycles) is as long as the longest.
Commit ``2a5abca`` changes the chip testbench only.
It reads the register every 64 cycles during the traffic runs and fails
where a read falls below the one before it with no clear or reset between,
or exceeds the model's worst solve (Verification, Checks).
On a copy of the RTL with the mutation the three traffic runs fail:

::

    ERROR axil read of SOLVE_MAX taken at edge 2188: 76 is below the 78 read at edge 2124, with no clear or reset between

The check was also seen to fail with reads 96 cycles apart (more than a
solve slot) and with a case whose worst solve was set to 77.
The layouts are those of release 1.0, so the runs on commit ``2a5abca`` (and on ``172da50``, which adds records only)
were made on the release build (UTC, 25 December 2026): whole
``--release`` runs of both tops, where the mutant lives, one at a time,
runs of the checks that read the testbench on both lanes
(``--only bench,gatesim,coverage,mutants``, beside the whole runs), and
then whole ``--release`` runs of both lanes.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``chest``, whole run, ``--release``, 04:04 to 05:32
     - SIGNOFF PASS, 30 checks; setup +24.3 ps, hold +9.2 ps, 469.8 mW,
       drc 0, ``record`` 17 of 17 items; coverage 99.2% / 98.3%; mutants
       96.7% (survivor 22, answered) and 100% in control logic (95% in
       release 1.0)
   * - ``chest_dwell``, whole run, ``--release``, 05:32 to 06:52
     - SIGNOFF PASS, 31 checks; setup +21.3 ps, hold +9.2 ps, drc 0,
       ``frozen`` unchanged, ``eco_cells`` 106, ``record`` 18 of 18 items;
       coverage 99.2% / 98.5%; mutants 100% and 100% in control logic (95%
       in release 1.0)
   * - ``chest_lane``, ``--only bench,gatesim,coverage,mutants``
     - SIGNOFF PARTIAL (not signed off by itself), 4 of 4 passed; bench 10
       of 10 items, gatesim 14 of 14; coverage 99.3% / 97.7%; mutants 96.7% /
       85%, the same four survivors as in release 1.0
   * - ``chest_lane_dwell``, ``--only bench,gatesim,coverage,mutants``
     - SIGNOFF PARTIAL, 4 of 4 passed; bench 15 of 15 items, gatesim 24 of
       24; coverage 99.3% / 97.7%; mutants 96.7% / 85%, the same survivors
   * - ``chest_lane``, whole run, ``--release``, commit ``172da50``, 07:00 to
       07:28
     - SIGNOFF PASS, 29 checks; setup +27.2 ps, hold +6.4 ps, drop 0.70%,
       drc 0, ``record`` passed
   * - ``chest_lane_dwell``, whole run, ``--release``, commit ``172da50``,
       07:28 to 07:56
     - SIGNOFF PASS, 30 checks; setup +27.2 ps, hold +6.4 ps, ``eco_cells``
       5, ``frozen`` unchanged, ``record`` passed

Commit ``172da50`` adds records only to ``2a5abca``, so all four levels of
both revisions were in SIGNOFF PASS in ``--release`` runs of the testbench
of ``2a5abca``.
The release's ``make signoff`` had still ended ``not passed`` on the own
clock check at the top, so release 1.0 is not signed off by the
requirements' definition.
Commit ``54bc611`` changed the testbench again (reads of ``SOLVE_MAX`` in
the core reset runs); its runs are those of release 1.1.
