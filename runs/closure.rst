Closure of the first full pass
==============================

The fourth round (commit ``0417a5a``) left the top failing ``ir`` and three
of the project's own clock checks open.
This record gives the diagnosis, the fixes and the trials that decided them,
on trial builds of the fourth round's RTL at 6 threads.
The release round that follows them is recorded below (Release run) and
in ``runs/signoff.csv``.

Static drop at the top
----------------------

The top's whole run read 2.52% (VDD) and 2.36% (VSS) at ``u_lane4``
against the top's 2.0%.
The analysis gives each lane its 57.1 mW as a load at the middle of each of
the lane's M6 supply straps, one node a strap, and the current then runs
along the lane's M6 to the next M7 strap of the top.
The drop was split by repeating the fourth round's analysis with one part of
the path made ideal at a time:

.. list-table::
   :header-rows: 1

   * - part made ideal
     - worst VDD drop
   * - none (as signed off)
     - 2.52%
   * - M8, M9 and their vias
     - 1.85%
   * - M7 and the M6 to M8 vias
     - 2.04%
   * - M7 alone
     - 2.16%
   * - M6 to M7 vias alone
     - 2.45%
   * - M6 (the lanes' straps)
     - 0.91%

The lanes' M6 carried 1.6 of the 2.5 points: with M7 every 10.8 um, the
load point of lane 4 sat 3.3 um from one M7 strap and 7.5 um from the next.
Three grids were then analysed on the floorplan with the lanes' loads alone
(which reproduced 2.52% on the signed-off grid):

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
   * - M7 every 10.8 um (fourth round)
     - 2.52%
   * - M7 every 5.4 um
     - 1.86%
   * - M7 every 3.6 um
     - 1.46%
   * - lanes' M6 straps twice as wide, M7 every 10.8 um
     - 1.64%

M7 every 3.6 um was taken: it needs no change inside the lanes, and its 30%
of M7 leaves the wires to the north lanes room (the top routed with no
violation; the last global-route pass left 446 tracks over on the first
trial, 122 on the release run, against 193 on the fourth round).
A denser bump map was not needed.

Lane port registers
-------------------

The lane's port registers were clocked from wherever the lane's tree
reached them and lay up to 14.4 ps (slow) and 12.1 ps (fast) from their
mean.
They now hang on a branch of their own under one root buffer, which is fed
from the main tree's net that brings them nearest to the other registers at
both corners (``flow/scripts/lane_cts_prepare.tcl`` and
``lane_cts_repair.tcl``).

.. list-table::
   :header-rows: 1

   * - lane, own clock check
     - fourth round
     - trial
   * - port registers from their mean, slow / fast
     - 14.4 / 12.1 ps
     - 6.3 / 4.4 ps
   * - port registers against all registers, slow / fast
     - -1.4 / -0.7 ps
     - -4.8 / +0.4 ps
   * - insertion delay, slow / fast
     - 188.9 / 124.0 ps
     - 198.8 / 133.5 ps
   * - worst setup at the flow's final report
     - +19.05 ps
     - +18.55 ps

Top registers against the lanes
-------------------------------

The top's registers must sit at the lanes' mean pin arrival plus the lanes'
insertion delay, within 10 ps at both corners (own check).
Four attempts were made, each at a different cause:

.. list-table::
   :header-rows: 1

   * - attempt
     - what was changed
     - registers against target, slow / fast
   * - 1, fourth round
     - a chain of small buffers at the clock port ahead of the register
       tree, and the clock balance stage after routing
     - +11.0 / -12.4 ps
   * - 2, trial
     - the register tree taken from a copy of a south lane's leaf buffer,
       so that the registers share the lanes' path to their pins
     - +186.9 / +130.5 ps at the tree: the register tree's own 360 ps had
       not been allowed for
   * - 3, trial
     - the register tree grown from the middle of its registers and hung on
       the net of the lanes' tree whose arrival, with the register tree's
       own delay, came nearest the target at both corners
     - +4.1 / -4.1 ps after balancing; but the tap wire changed between the
       placed and the global-routed estimate, global-route repair added
       5,304 hold buffers (1,988 on the fourth round), and setup failed by
       121 ps
   * - 4, trial
     - the chain at the port built of the lane tree's buffer (BUFx12) and
       stopped where both corners come nearest
     - +10.8 / -11.1 ps (port registers' mean +10.7 / -10.7 ps)

The register tree scales by about 1.54 between the corners (its leaf
buffers drive 35 fF), the lanes' path by 1.47 (long, lightly loaded top
branches and the lanes' own tree).
Attempt 3 removed the difference but is not stable through global routing
as built; attempt 4 stands, and the miss is listed in ``signoff/pending``.
The ``axil_clk`` chain, built of the same buffer, now meets the ``clk``
registers within 1.1 ps at both corners (18.1 / -21.8 ps with the small
buffers of the fourth round).

Registers listed as retimed at the top
--------------------------------------

The top's configuration listed every register of ``u_solver`` and
``u_phase_fit`` as retimed.
Run without the entry on the closure trial (``signoff run --only rtl``,
377 s), the register-by-register comparison with the RTL found:

::

    fail registers: 198 of 4026 registers' next states differ from the RTL:
      u_phase_fit.lane[0], u_phase_fit.lane[1], u_phase_fit.lane[2], u_phase_fit.pos[0], ...
    fail macros: 4 of 2136 macro inputs differ from the RTL: u_lane6/slv_grant, ...
    note: 1 registers of the final netlist have no partner: scan_lockup_0

Synthesis keeps every register's name; these 198 are control registers of
the solver (115 of them the front end's bin registers), the phase fit's
request registers and the top's grant registers, whose next states it
re-encodes where the design never goes.
The entry now names them (the front end whole, since its registers follow
the estimator), and the same check then passed, 7 of 7 items, with 535
compare points resting on the random runs (911 s).

Drop with the lanes' loads on the trial
---------------------------------------

A sign-off run with ``--only ir`` leaves the lanes' power out, because
``levels`` needs the lane's own run of the same GDS; it read 0.82% (VDD) and
0.92% (VSS) on the trial.
The same analysis repeated with each lane's 57.1 mW gave 1.46% (VDD) and
1.68% (VSS), against the top's 2.0%, so the pending rows of ``ir`` were
taken out.

Release run
-----------

Commit ``dcaa851``, ``make signoff`` in a fresh clone with an empty build
folder, 6 threads for the flow and 10 for the sign-off command, from 17:12
to 19:50 (UTC, 24 December 2026).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - lane, whole run
     - SIGNOFF PASS, 28 checks; setup +27.2 ps, hold +6.4 ps, 57.3 mW,
       drop 0.67% / 0.70%, die 24,358 um2
   * - top, whole run
     - 28 passed, failed ``electrical``; setup +16.1 ps, hold +10.2 ps,
       470.1 mW with the lanes, drop 1.47% / 1.68%, die 249,560 um2,
       drc and lvs clean, levels pass
   * - ``equiv-top``, scan shift (lane and top), four-state reset
     - pass
   * - flat timing
     - pass: ``func`` setup +7.6 ps (SS), hold +8.9 ps (FF); ``shift``
       setup +722.7 ps, hold +2.9 ps (FF)
   * - own clock check
     - fail: lane pins 10.8 ps apart at SS; single top registers up to
       +20.8 / -20.0 ps; port registers' mean +7.6 / -7.6 ps passes; lane
       port registers 6.3 / 4.4 ps pass
   * - utilization, SLVT share
     - pass (52.36%; 15.7%, 22.5%, 16.2% overall)
   * - drop split
     - pass, run after the make target on the same reports (the target
       stops at the first failing own check)

The top's ``electrical`` failure:

::

    fail slew/func/SS: 1 pins over; worst load_slew12213/A 0.3458 ns (at most 0.32)

``rebuffer567`` (BUFx8) at x = 263.6 um drives ``load_slew12213`` at
x = 433.6 um along the top of the strip.
The top's buffering runs once, after placement, since buffering on the
global routes had cut the lanes' long wires into thousands of pieces
(``top_grt_prepare.tcl``); the routed wire then added the last 26 ps.
The placement repair now keeps 20% of the slew limit in hand
(``SLEW_MARGIN``).
A trial build of the same RTL with it passed ``electrical`` (13 of 13) and
``slack`` (42 of 42), with the flow's final setup at +14.5 ps; its clock
balance left the lane pins 11.7 / 14.1 ps apart, so the own clock check
stays open either way.

Hold moved with the rebuilds as follows (item of the closure):

.. list-table::
   :header-rows: 1

   * - hold
     - fourth round
     - release run
   * - lane, whole run
     - +2.3 ps
     - +6.4 ps
   * - top, whole run
     - +10.0 ps
     - +10.2 ps
   * - flat, ``func`` at FF
     - +3.2 ps
     - +8.9 ps
   * - flat, ``shift`` at FF
     - +3.2 ps
     - +2.9 ps
