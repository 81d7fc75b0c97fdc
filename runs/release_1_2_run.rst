Release 1.2 run
===============

The release run builds and signs off both revisions of both levels with
``make signoff``, the release bars applied: the base layouts from the RTL,
the ``dwell`` revision's ECO on the routed base databases, the hand-off
views of both, one whole ``signoff run --release`` of each level at a
time, and the project's own checks on the layouts of both revisions.

Release 1.2 is the sources of commit ``f8fb03a``, which this run built
and signed off.
Its design sources are those of commit ``291fced``, since ``f8fb03a``
renews the record (``runs/signoff.csv``) only.
The commits after it add the run's records and documents.

Changes from release 1.1
------------------------

- Power and area recovery, every target kept (`Release 1.2`).
- The solver's rule for saturated covariance bins (`Saturated covariance
  bins`), with its review (Design review, B1 to B3).
- The top's clock: leaf clusters of at most 40 registers within 30 um,
  the distribution's nets held to M6/M7, the lane pins chosen with the
  middle tree and trimmed to their own registers, single early leaves
  moved last, and no hold repair by the setup repair on the global routes
  (`Saturated covariance bins`, Clock check).
- The ``STATUS`` lane-ready bit's set and clear rows in the status table
  (Interface, Registers), a change of the documents alone.

How it ran
----------

The machine had been replaced since the last builds, so every result was
built again (UTC, 27 December 2026):

1. The design was built from an empty build folder at 6 threads on the
   sources of ``291fced`` in the working checkout (``make NUM_CORES=6
   handoff``, 00:12 to 00:31), and the own clock check of both tops
   passed on it.
2. The tops' record was renewed on that build in partial runs of their
   own with ``--record``, in two worktrees of ``291fced`` (00:33 to
   00:54): ``signoff run signoff/chest.toml --only
   placement,routing,power,slack`` (4 pass) and ``signoff run
   signoff/chest_dwell.toml --only
   bench,size,frozen,placement,routing,power,slack,constrained,exceptions``
   (9 pass). Committed as ``f8fb03a``, which changes ``runs/signoff.csv``
   only; the rows of ``power_mw`` kept the whole runs' figures, since a
   partial run counts no lane power (the commit message gives the
   figures).
3. A fresh clone of ``f8fb03a`` with an empty build folder, with the
   specification's locked files beside it, ran ``make NUM_CORES=6
   SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release signoff`` from 00:54.

The flows of both levels, the ``dwell`` ECO and the hand-off views were
built by 01:09. The whole runs then took 01:09 to 01:34 (``chest_lane``),
01:34 to 02:27 (``chest``), 02:27 to 02:55 (``chest_lane_dwell``) and
02:55 to 03:50 (``chest_dwell``), with the own checks beside the first
(all had passed by 01:34); the drop split followed, and ``make signoff`` ended at 03:50 with
exit status 0 (2 h 56 min).

Before it, on the build in the working checkout (step 1), a whole run of
the lane with ``--release`` (00:25 to 01:01) had ended ``SIGNOFF PASS
chest_lane: 29 passed``, and a CI dry run of ``f8fb03a`` in a fresh clone
with an empty ``HOME`` had ended ``ci: 30 passed, 0 failed`` (1,109 s,
beside the release run's build).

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
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 204 s
    PASS  clocks       13 of 13 items passed, 565 s
    PASS  ir           2 of 2 items passed, 1083 s
    PASS  lvs          7 of 7 items passed, 1187 s
    PASS  drc          3 of 3 items passed, 3172 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    drop/VDD pass 0.92937 % (at most 2), 5.86 mV at clkdist_branch_east (516.186, 101.79)
    drop/VSS pass 0.8819 % (at most 2), 5.56 mV at u_lane5 (255.339, 275.103)

    chest_dwell
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 185 s
    PASS  frozen       6 of 6 items passed, 194 s
    PASS  clocks       13 of 13 items passed, 442 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  lvs          7 of 7 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 3316 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    drop/VDD pass 0.93365 % (at most 2), 5.88 mV at clkdist_branch_east (516.186, 101.79)
    drop/VSS pass 0.8819 % (at most 2), 5.56 mV at u_lane5 (255.339, 275.103)

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``chest_lane``, whole run, ``--release``
     - SIGNOFF PASS, 29 checks; setup +30.0 ps, hold +6.4 ps, 29.2 mW,
       drop 0.51% / 0.58% (VDD / VSS, at most 1%), die 23,573 um2 (goal
       24,000), worst slew 0.264 ns, drc 0; coverage 99.3% and 97.7%, mutants
       100% and 85%; ``record`` 16 of 16 items
   * - ``chest``, whole run, ``--release``
     - SIGNOFF PASS, 30 checks; setup +29.8 ps, hold +1.8 ps, 245.0 mW
       with the lanes, drop 0.93% / 0.88% (VDD at ``clkdist_branch_east``,
       VSS at ``u_lane5``; at most 2%), die 242,063 um2 (goal 245,000),
       worst slew 0.285 ns (0.32), drc 0 and lvs clean, levels pass;
       coverage 99.2% and 98.5%, mutants 93.3% and 100%; ``record`` 17 of 17 items
   * - ``chest_lane_dwell``, whole run, ``--release``
     - SIGNOFF PASS, 30 checks; setup +30.0 ps, hold +6.4 ps,
       29.2 mW, drop 0.51% / 0.58%, drc 0; ``frozen`` clock tree, pins,
       pin order, outline and placement unchanged (0 changes each); ECO
       4 added, 0 moved (goal 300 added or moved); coverage 99.3% and 97.7%, mutants
       100% and 85%; ``record`` 17 of 17 items
   * - ``chest_dwell``, whole run, ``--release``
     - SIGNOFF PASS, 31 checks; setup +30.1 ps, hold +1.7 ps, 245.0 mW
       with the lanes, drop 0.93% / 0.88%, worst slew 0.285 ns (0.32),
       drc 0 and lvs clean, levels pass (on the ``dwell`` lane's run);
       ``frozen`` clock tree, pins, pin order, outline and placement
       unchanged (the 15 swept gates are the placement's listed
       exceptions); ECO 133 added, 0 moved (goal 150); coverage 99.2% and
       98.5%, mutants 93.3% and 100%; ``record`` 18 of 18 items
   * - own checks (``equiv-top``, ``signoff-own``, ``checks-layout``,
       ``flat-timing``, ``equiv-eco-lane``, ``equiv-eco-top``,
       ``own-dwell``)
     - all pass. Top clock check: pins within 5.3 / 6.1 ps (SS / FF),
       registers at the lanes +8.1 / -8.4 ps at worst, port registers'
       mean +2.1 / -1.4 ps (``dwell``: 4.6 / 6.1 ps, +7.9 / -8.2 ps,
       +1.8 / -1.6 ps); lane clock check 4.9 / 5.9 ps; flat setup +22.2 ps
       at SS, hold +3.5 ps at FF in ``func`` and ``shift``, ``shift``
       setup +733.6 ps (``dwell``: +22.6 ps, +3.8 / +3.7 ps); SLVT lane
       20.48%, top 24.14%, chip 20.77%; hold buffers lane 1,171 (limit
       1,848), top 673 (limit 1,005); lane utilization 51.68%; scan shift
       through every chain and the four-state reset simulation pass
   * - drop split (``check-ir-split``, ``ir-split-dwell``)
     - all pass: ``base`` VDD lane 0.51%, top 0.93%, together 1.44%; VSS
       lane 0.58%, top 0.88%, together 1.46% (at most 1%, 2% and 3%);
       ``dwell`` the same but VDD top 0.93% (0.9336), together 1.44%; the
       case target refused its bad inputs
