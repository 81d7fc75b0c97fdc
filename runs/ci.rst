Continuous integration
======================

CI runs ``.ci/run`` in a fresh clone of the repository.
The script installs the Python packages of the model tests (pytest 9.2.0 and
numpy 2.4.6), gives itself a home folder if ``HOME`` is empty, starts from an
empty ``build/`` and runs ``make ci``.
That target runs every step below, records each result and time under
``build/ci/`` and prints one closing line, ``ci: N passed, M failed``, with a
non-zero exit when a step failed.
A step whose input failed is counted as failed without being run.
Four steps run at a time, and every tool is held to four threads
(``NUM_CORES``, ``SIGNOFF_JOBS``).
Sign-off writes to its own folders under ``build/signoff/`` (``ci-chest_lane``,
``ci-chest``, ``ci-chest_lane.early`` and ``ci-chest.early``).

The run below was made at commit 5ff4837, in a fresh clone beside a copy
of the locked limits, with an empty ``HOME``, while a whole sign-off run of
the lane shared the 15 cores.
It took 17 min 27 s, and all 28 steps passed.

.. list-table::
   :header-rows: 1

   * - step
     - what runs
     - time (s)
     - result
   * - model
     - pytest on the reference model (85 passed, 3 expected failures)
     - 12
     - pass
   * - unit (8 steps)
     - every unit testbench in ``tests/unit``
     - 25 to 51 each
     - pass
   * - unit-case
     - ``check-unit-case``
     - 98
     - pass
   * - signoff-lane
     - lock, design, bench, coverage and mutants of ``chest_lane``
     - 476
     - pass (PARTIAL)
   * - signoff-top
     - lock, design, bench, coverage and mutants of ``chest``
     - 1,047
     - pass (PARTIAL)
   * - synth-lane to place-lane
     - synthesis, floorplan, global and detailed placement of the lane
     - 134, 31, 47, 61
     - pass
   * - check-placement-lane
     - constraints, macros and supplies of the placed lane in both modes
     - 9
     - pass
   * - check-placement-case
     - ``check-placement-case``
     - 22
     - pass
   * - check-floorplan-lane
     - floorplan and scan targets of the placed lane
     - 9
     - pass
   * - check-floorplan-case
     - ``check-floorplan-case``
     - 1
     - pass
   * - equiv-lane
     - equivalence of the placed lane's netlist with its RTL
     - 64
     - pass
   * - early-lane
     - early sign-off of the placed lane's DEF
     - 312
     - pass (PARTIAL)
   * - cts-lane, route-lane, final-lane
     - the lane's clock tree, routing and GDS
     - 70, 71, 35
     - pass
   * - views-lane, synth-top
     - the routed lane's views, then synthesis of the top on them
     - 42, 74
     - pass
   * - early-top
     - early sign-off of the top's synthesized netlist
     - 77
     - pass (PARTIAL)

The top's mutants set the length of the run.
The equivalence proof, set up as in Tools, Equivalence, compared 1,295
points (160 outputs, 874 macro pins and the registers) in 45 s.

Faulty inputs
-------------

Each check that the project wrote was run once on an input with a known fault.
All of them refused it.

.. list-table::
   :header-rows: 1

   * - check
     - faulty input
     - result
   * - placement checks
     - an output delay removed (``est_valid``)
     - ``FAULT check_setup in mode func``
   * - placement checks
     - a false path to a pin that does not exist
     - ``FAULT 2 warnings while reading the constraints in mode func``
   * - placement checks
     - a macro moved past the east edge of the die
     - ``FAULT macro ... outside the die``
   * - placement checks
     - a macro moved onto another
     - ``FAULT placement: DPL-0033``
   * - placement checks
     - a macro no longer fixed
     - ``FAULT macro ... not fixed``
   * - placement checks
     - the VDD pin of one cell left open
     - ``FAULT 1 supply pins unconnected``
   * - floorplan check
     - ``tests/cases/floorplan_bad``
     - nine ``MISS`` lines, from utilization to chain 3
   * - unit testbenches
     - one bit flipped in the first expected word (8 benches)
     - ``BENCH FAIL`` with exactly one error in each

Findings
--------

The placement checks first passed a false path to a pin that does not exist,
because the constraint reader only warns (``STA-0363``, ``STA-0473``).
The check now fails on any warning while the constraints are read, which the
lane's constraints give none of in either mode.

The lane's flow targets hand several stages to one call of the stock flow.
Under a parallel make those stages ran side by side, and the floorplan failed
with ``cp: cannot stat .../2_4_floorplan_pdn.odb``.
CI calls the flow targets with ``-j1``.

The mutant bars were met on both levels, with these survivors:

.. list-table::
   :header-rows: 1

   * - level
     - survivor
   * - lane
     - ``u_bank.clk`` inverted at ``wclk`` of ``g_lag[0].u_bank.u_macro``
   * - lane
     - ``u_ctrl.in_start`` stuck at 1 in ``u_intake.last_index``
   * - lane
     - reset stuck inactive in ``u_time_interp.v_valid``
   * - lane
     - reset stuck inactive in ``u_freq_interp.sum_fir``
   * - top
     - ``sum_clear`` stuck at 0 in ``u_lane2.u_phase_sum.sum_i``
   * - top
     - ``present[0]`` stuck at 1 in ``u_phase_fit.present``
   * - top
     - bit 3 of ``lead`` stuck at 1 in ``u_solver.u_core.u_recip``
   * - top
     - ``lane_rst_n`` stuck inactive in ``u_lane0.u_time_interp.alpha_valid``
   * - top
     - ``take`` stuck at 1 in ``u_lane0.u_intake.active``

Early sign-off of the lane failed its ``sdc`` check, and that of the top could
not read the lane's views, until the sign-off configurations gave the lane's
typical view and the ports' budgets, drivers and loads (``[[timing.port]]``).

Gate-level simulation, the top's placement and every stage after it, the
top's equivalence, the project's own layout checks and the whole sign-off
runs are not run in CI; ``make signoff`` runs them.
