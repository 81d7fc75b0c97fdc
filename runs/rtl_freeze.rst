RTL freeze
==========

The RTL is frozen at commit ``aaf8d72``, the last commit that changed
``rtl/``.
The first full pass of both levels to GDS and sign-off called for no change
of the RTL: the failures it found lie in the clock trees, the lane's power
grid, the lane's output drive, the constraints and the sign-off
configuration, and each was mended there.
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Known weaknesses that are frozen with the RTL and stay open:

- Estimates come out low where a subband holds few pilots (design review
  A1); three accuracy tests stand as strict expected failures.
- At three taps the odd subcarriers of a delay-spread channel at 30 dB gain
  1.6 dB over the raw estimate, against 3.9 dB for the ideal filter.
- Synthesis warns that two table reads can pass the end of their tables
  (``chest_phase_fit_angle`` at its iteration count, ``chest_phase_fit`` at
  a fourth symbol); neither index reaches those values while the result is
  used.

The outline that the final lane utilization gives is recorded in the
specification (Floorplan).

Changes after the freeze
------------------------

Commit ``c252079`` changes the solver (``chest_solver``,
``chest_solver_front``) and passes each lane's ``nprb`` from the dispatcher
to it (``chest``).
Its reason is design review A1 and the three accuracy tests that stood as
strict expected failures: the solver now scales q(0) by the subband's
pilot count in subbands of 2 to 15 pilots.
Two of the three tests pass as plain tests; the 106-PRB edge level test
stays an expected failure, since 106 PRBs are solved as before (design
review E1 to E3).
The lanes' RTL is unchanged.
The dwell revision's RTL stands apart as a patch (``eco/dwell``).
