Release 1.1 run
===============

The release run builds and signs off both revisions of both levels with
``make signoff``, the release bars applied: the base layouts from the RTL,
the ``dwell`` revision's ECO on the routed base databases, the hand-off
views of both, one whole ``signoff run --release`` of each level at a
time, and the project's own checks on the layouts of both revisions. The
builds that led to it are in `Clock structure of release 1.1`.

Release 1.1 is the sources of commit ``5a7d6c9``, which this run built and
signed off.
Its design sources are those of commit ``9e11285``, since ``5a7d6c9``
renews the record (``runs/signoff.csv``) only.
The commits after it add the run's records and documents, and a report
target (``make insertion-report``, commit ``d91c218``) that no sign-off
step reads.

Changes from release 1.0
------------------------

Release 1.1 rebuilds the top's clock distribution so that the own clock
check at the top, which release 1.0 failed, is met at its cause (Channel
estimator specification, Clock structure).
A trunk runs to the middle of the strip and nodes stand in the vertical
channels between the lane columns.
Branches of the same buffers and about the same wire reach all eight lane
pins and the leaves of three register trees, spines bring the trees to the
lanes' pins plus insertion at both corners, and a balance stage evens them
out on the routed top.
The builds that decided it are in `Clock structure of release 1.1`, with a
table against release 1.0.
Among them is the first release 1.1 run, of commit ``9263ff0``, whose top
failed the static drop at 2.15% of VSS against 2.0%.
Commit ``9e11285`` fixed it by spreading the channel nodes' cells over
their island's rows.
The structure had two reviews, rows C1 to C9 and K1 to K8 of the Design
review.

The release also makes the simulation scripts fail on a failing testbench
(commits ``5adb1b2`` and ``d5a30f1``) and reads ``SOLVE_MAX`` across the
core resets of the reset runs (commit ``54bc611``).

How it ran
----------

1. The record was renewed first, in runs of their own on the build of
   commit ``9e11285`` (the fixed top and its ``dwell`` ECO; UTC, 25 December
   2026, 16:21 to 16:37): ``signoff run signoff/chest.toml --only
   placement,routing,power,slack --record`` (all four pass) and
   ``signoff run signoff/chest_dwell.toml --only
   bench,size,frozen,placement,routing,power,slack,constrained,exceptions
   --record`` (all nine pass), in two clones of that commit. The
   ``dwell`` top's record was release 1.0's, and its cell area had grown
   by 2.1% (5,321.6 against 5,212.8 um2), over the record check's 2%.
   Committed as ``5a7d6c9``, which changes ``runs/signoff.csv`` only.
2. A fresh clone of ``5a7d6c9`` with an empty build folder, with the
   specification's locked files beside it, ran ``make NUM_CORES=6
   SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release signoff`` from 16:44: the flows
   of both levels, the ``dwell`` ECO and the hand-off views of both
   revisions were built by 17:04, then the four whole runs followed one at
   a time, with the own checks beside them and the drop split after them.

The whole runs took 17:04 to 17:31 (``chest_lane``), 17:31 to 18:45
(``chest``), 18:45 to 19:17 (``chest_lane_dwell``) and 19:17 to 20:49
(``chest_dwell``); the drop split followed, and ``make signoff`` ended at
20:50 with exit status 0 (4 h 06 min).

Results
-------

The verdict lines of the four runs and the last line of ``make signoff``,
from its log:

::

    SIGNOFF PASS chest_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS chest_lane_dwell: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chest_dwell: 31 passed; not applicable: antenna, rebuilt, faults
    sign-off: every level and check passed

Lines of the tops' logs, and the drop items of their ``report.json``:

::

    chest
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 213 s
    PASS  clocks       13 of 13 items passed, 831 s
    PASS  ir           2 of 2 items passed, 1427 s
    PASS  drc          3 of 3 items passed, 4441 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    drop/VDD pass 1.8522 % (at most 2), 11.7 mV at clkdist_north_1 (177.822, 103.95)
    drop/VSS pass 1.684 % (at most 2), 10.6 mV at u_lane5 (259.686, 280.773)

    chest_dwell
    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        42 of 42 items passed, 259 s
    PASS  frozen       6 of 6 items passed, 297 s
    PASS  clocks       13 of 13 items passed, 779 s
    PASS  ir           2 of 2 items passed, 1310 s
    PASS  drc          3 of 3 items passed, 5500 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    drop/VDD pass 1.8587 % (at most 2), 11.7 mV at clkdist_north_1 (177.822, 103.95)
    drop/VSS pass 1.684 % (at most 2), 10.6 mV at u_lane5 (259.686, 280.773)

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``chest_lane``, whole run, ``--release``
     - SIGNOFF PASS, 29 checks; setup +27.2 ps, hold +6.4 ps, 57.3 mW,
       drop 0.67% / 0.70% (VDD / VSS, at most 1%), die 24,358 um2 (goal
       24,490), drc 0; coverage 99.3% / 97.7%, mutants 96.7% / 85%;
       ``record`` within 2%
   * - ``chest``, whole run, ``--release``
     - SIGNOFF PASS, 30 checks; setup +36.1 ps, hold +2.2 ps, 470.0 mW with
       the lanes, drop 1.85% / 1.68% (VDD at ``clkdist_north_1``, VSS at
       ``u_lane5``; at most 2%), die 249,559 um2 (goal 250,000), worst slew
       0.245 ns (0.32), clock slew 28.0 ps, drc 0 and lvs clean, levels
       pass; coverage 99.2% / 98.3%, mutants 96.7% / 100%; ``record`` 17 of
       17 items
   * - ``chest_lane_dwell``, whole run, ``--release``
     - SIGNOFF PASS, 30 checks; setup +27.2 ps, hold +6.4 ps, 57.3 mW,
       drop 0.67% / 0.70%, drc 0; ``frozen`` clock tree, pins, pin order,
       outline and placement unchanged (0 changes each); ``eco_cells`` 5
       (goal 300); bench 12 of 12 runs, the five ``dwell`` runs among them;
       coverage 99.3% / 97.7%, mutants 96.7% / 85%; ``record`` within 2%
   * - ``chest_dwell``, whole run, ``--release``
     - SIGNOFF PASS, 31 checks; setup +36.2 ps, hold +2.0 ps, 470.0 mW
       with the lanes, drop 1.86% / 1.68%, worst slew 0.280 ns (0.32),
       drc 0 and lvs clean, levels pass (on the ``dwell`` lane's run);
       ``frozen`` clock tree, pins, pin order, outline and placement
       unchanged (the 48 swept gates are the placement's listed
       exceptions); ``eco_cells`` 106 (goal 150); coverage 99.2% / 98.5%,
       mutants 100% / 100%; ``record`` 18 of 18 items
   * - ECO
     - lane: 5 cells added, 0 moved, 0 flip-flops, 18 nets rerouted, 0
       router violations; top: 106 cells added (48 gates, 58 buffers of the
       repair of the changed nets), 0 moved, 48 swept, 0 flip-flops, 180
       nets rerouted, 0 router violations
   * - ``equiv-top``, ``equiv-eco-lane``, ``equiv-eco-top``
     - equivalent (base top; both ``dwell`` levels against the patched RTL)
   * - scan shift, lane and top, both revisions
     - pass (lane chains 2,791 / 2,791 / 2,791 / 2,790; top chains 11,694);
       the case targets refuse a broken chain
   * - four-state reset, both revisions
     - pass; the case target refuses a register without reset
   * - flat timing, base
     - pass: ``func`` setup +18.6 ps (SS), hold +5.6 ps (FF); ``shift``
       setup +698.6 ps (SS), hold +5.9 ps (FF)
   * - flat timing, ``dwell``
     - pass: ``func`` setup +18.5 ps (SS), hold +5.9 ps (FF); ``shift``
       setup +698.6 ps (SS), hold +5.9 ps (FF)
   * - utilization, both revisions
     - 52.36% (51 to 53%)
   * - SLVT share
     - base lane 15.66%, top 19.65%, chip 15.97%; ``dwell`` lane 15.66%,
       top 19.67%, chip 15.97% (at most 32%)
   * - lane port registers, both revisions
     - pass: within 6.3 ps (SS) and 4.4 ps (FF) of their mean
   * - own clock check at the top, base
     - pass: lane pins 3.9 ps apart (SS), 4.1 ps (FF); single top
       registers up to +6.9 / -7.5 ps from their lane's pin plus
       insertion; port registers' mean +0.2 / -0.6 ps (at most 10 ps each)
   * - own clock check at the top, ``dwell``
     - pass: lane pins 4.0 / 4.5 ps; single registers +7.0 / -8.1 ps; port
       registers' mean +0.1 / -0.8 ps
   * - drop split
     - pass, both revisions: lane 0.67% / 0.70%, top 1.85% / 1.68%
       (``dwell`` 1.86% / 1.68%), together 2.52% / 2.39% (``dwell``
       2.53% / 2.39%; VDD / VSS; at most 1%, 2% and 3%); the case target
       refuses its three bad reports

Release 1.1 is therefore signed off by the requirements' definition, which
asks for one ``make signoff`` from a clean checkout with SIGNOFF PASS at
every level and every own check passing. Here all four levels passed under
the release bars.

In this run the case targets of the scan shift (lane and top), the
four-state reset, utilization, SLVT share, the lane's and the top's clock
checks and the drop split each saw their check fail on its bad input.
Flat timing's case target is not part of ``make signoff``; ``make
NUM_CORES=6 flat-timing-case`` ran on the same build after it and refused
all three cases (a clock of 800 ps: ``FAIL setup: negative slack at slow in
func, worst -90.4 ps over 9309 endpoints``; ``u_lane7`` without its
parasitics; a lane SPEF that does not exist).
The layouts' figures equal those of ``9e11285`` on the earlier build
(`Clock structure of release 1.1`, The release 1.1 run), built there at
the same thread count: the same setup and hold, drop and clock check
figures.

After the run, ``make NUM_CORES=6 insertion-report`` (commit ``d91c218``)
ran on the same build, every stage kept by its stamps, and gave the
insertion delays of the integration notes and of the before/after table
in `Clock structure of release 1.1`; ``make picture-routed`` drew the
README's picture from the same GDS.
