Dwell revision sources
======================

The ``dwell`` revision differs from the base in its RTL, its reference model
and its testbench cases (Channel estimator specification, Dwell revision).
The base sources stay as they are, and the revision is built as a patched copy
of them.

Source tree
-----------

``eco/apply.sh OUT`` copies ``rtl``, ``model``, ``tb``, ``tests``, ``designs``
and ``models`` into ``OUT`` and applies the patches of ``eco/dwell`` in name
order.
Every hunk must match its context exactly, so a patch that no longer fits the
base stops the script.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``model.patch``
     - covariance and phase fit of the reference model leave marked symbols out
   * - ``rtl.patch``
     - skip flag of the lane's covariance loop, presence mask at the top
   * - ``tb.patch``
     - testbench runs with marked symbols, and their cases in ``model/gen_cases.py``
   * - ``tests.patch``
     - covariance unit testbench and its vectors with marked symbols

The script then writes every case of ``model/gen_cases.py`` again with the
patched model, because the dwell bits also change the expected estimates of
base cases (``mixed``).
It lists the cases that differ from the base's.
The make target ``dwell-source`` puts the tree in ``build/dwell/source``.

Design files
------------

``designs/chest_dwell.json`` and ``designs/chest_lane_dwell.json`` are written
by ``eco/design_json.py`` from ``designs/chest.json`` and
``designs/chest_lane.json``, and are written again whenever those change.
Source, testbench, case and model paths point into ``build/dwell/source``.
The testbench runs from the repository's root, so every run takes
``+cases=build/dwell/source/tests/cases``, and the dwell runs below are added
to the base runs.

.. list-table::
   :header-rows: 1

   * - run
     - beam-layers
     - checks
   * - ``dwell_one``
     - one present symbol marked on each lane, symbol 0 of three on lane 0,
       then lane 0 unmarked and lane 1 with marks on absent symbols only
     - estimates, ``SAT_FLAGS`` clear on a lane whose sums saturate only
       with the marked symbol
   * - ``dwell_most``
     - every present symbol but one marked, each of the three kept alone
     - estimates, ``SAT_FLAGS`` set by a kept symbol and clear where only
       the marked ones saturate
   * - ``dwell_all``
     - every present symbol marked (``dmrs_count`` of 0 included), then
       lanes 0 and 1 unmarked
     - empty subbands, zero phase model, nothing left for the next
       beam-layer
   * - ``dwell_mixed``
     - 20 beam-layers back to back with pilot gaps, marks changing from
       each descriptor to the next and on every lane
     - estimates while the marks change in mid-traffic
   * - ``dwell_workload3``
     - sustained workload at three DMRS symbols, each lane with three
       different marks and each round with all eight
     - ``FIGURE beam_layer_cycles`` and ``FIGURE solve_cycles``

Every run compares each lane's estimate port cycle by cycle with the patched
model and reads ``SAT_FLAGS`` at the end.
The case generator stops when a beam-layer with a marked symbol gives the same
estimates as without its marks, so every dwell run fails on the base RTL.
