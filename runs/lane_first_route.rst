Lane at TAPS 3, first clock tree, route and GDS
===============================================

The placed lane was taken through the clock tree, global and detailed
routing, fill and GDS with ``make cts-lane route-lane final-lane`` at 8
threads, and every stage was reached.
From synthesis to GDS the lane takes about six minutes, and a second build
from scratch gave the same final DEF.
Timing was read in the flow mode (``scan_en`` and ``test_mode`` free), at
the slow corner for setup and the fast corner for hold.
The figures after the tree and after routing were read one corner a session,
and those at global route are the flow's own, with both corners loaded.
Port budgets were set again at the mean register clock arrival once the tree
was built.
Figures up to global routing rest on estimated wires, those after it on
extracted ones.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree
     - global route
     - routed
   * - setup WNS, slow
     - +20.6 ps
     - +7.5 ps
     - +10.3 ps
     - +11.1 ps
   * - setup TNS, slow
     - 0
     - 0
     - 0
     - 0
   * - hold WNS, fast
     - \-
     - +14.9 ps
     - +15.0 ps
     - +6.8 ps
   * - hold TNS, fast
     - \-
     - 0
     - 0
     - 0
   * - cells, taps included
     - 52,845
     - 59,987
     - 61,149
     - 61,149
   * - hold buffers added
     - \-
     - 6,279
     - 1,229
     - \-
   * - utilization (cells and taps over core less macros)
     - 48.4%
     - 52.2%
     - 52.8%
     - 52.8%

The route was clean: no gcell edge was over its tracks, and detailed routing
ended with no violation after five passes (4,525 in the first), with
381,576 um of signal wire.
Nine gcell edges (17 before repair) use one track more than the 25% layer
adjustment leaves, six of them in one column at x = 124 um.
The route step treats these as reserve taken, not as overflow, and starts
detailed routing when no edge exceeds its whole tracks, setup slack is at
least -30 ps and hold slack at least -5 ps.

Clock tree
----------

The tree has 806 buffers (``BUFx8`` and ``BUFx12``, SLVT) on seven levels
and 11,163 sinks, with about 47.5 mm of wire as estimated.
Clock wires were given M5's resistance and capacitance for the estimates
before it was built, and its skew was bounded at 25 ps.
Latency is the midpoint of early and late arrival at the routed lane, with
derates.

.. list-table::
   :header-rows: 1

   * - corner
     - registers, least to most
     - mean
     - spread
     - memories
   * - slow
     - 195.3 to 231.3 ps
     - 206.6 ps
     - 36.0 ps
     - 207 to 231 ps
   * - fast
     - 118.1 to 146.1 ps
     - 129.8 ps
     - 28.0 ps
     - 129 to 146 ps

The memories' clock pins were taken off the clock before the tree was built
and given a buffer each afterwards, fed from the net above the nearest leaf
buffer.
The first attempt hung them straight on the nearest leaf net instead.
Each memory clock pin loads 25 fF, and the leaf lay 37 um away, so the
pilot memories were clocked about 90 ps after the latest register, and
their write inputs missed hold by up to 75 ps:

.. list-table::
   :header-rows: 1

   * - after the tree, slow, estimated wires
     - pins on a leaf net
     - own buffer a pin
   * - latest memory clock arrival
     - 321.7 ps
     - 259.5 ps
   * - latest register clock arrival
     - 234.3 ps
     - 234.3 ps
   * - worst hold before repair
     - -75.3 ps, ``u_pilot_buffer.g_macro[0]`` ``wd_in[127]``
     - -49.9 ps, a scan input
   * - hold buffers added after the tree
     - 7,369
     - 6,279

Pilot memories 2 and 3 still arrive 25 ps after the register mean at the
slow corner.

Hold
----

Hold was repaired at both corners with a 15 ps margin, which left +6.8 ps at
the fast corner after extraction (+8.1 ps at sign-off).
It cost 7,508 buffers in all, 12% of the cells, and 5,801 of the 6,610 pins
at the ends of their chains are scan inputs.
A trial with a 5 ps margin needed 3,398 after the tree and 1,030 at global
route, 4,428 in all, and was not routed.

``scan_en`` reaches its 11,163 flip-flops through the buffer tree that
placement built (15 levels, at most 47 loads a buffer).

Sign-off
--------

The whole sign-off ran once, on the routed lane before the scan output
buffers described below, and failed.
An earlier start, on the layout with the memories on leaf nets, was stopped
after two minutes.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - items
   * - lock, placement, size, grid, design, lvs, crossings, parasitics,
       slack, corners, exceptions, constrained, clocks, sdc, routing,
       macros, coverage, drc, gatesim, mutants, power
     - pass
     -
   * - structure
     - fail
     - ``unread_input``: ``dsc_data[25]`` to ``dsc_data[63]`` are read by no
       logic
   * - electrical
     - fail
     - ``port_buffers``: ``scan_out[1]`` and ``scan_out[2]`` meet logic with
       no buffer
   * - equiv, rtl
     - fail
     - ``outputs`` (the four ``scan_out``) and ``registers`` (all 11,163),
       since scan is not declared as inserted in the configuration
   * - ir
     - fail
     - ``drop/VDD`` 3.42% and ``drop/VSS`` 3.72% against 1%, worst at
       ``u_covariance.g_lag[2].u_bank.u_macro``
   * - record
     - error
     - no row for the lane in the sign-off record

Slack at sign-off was +22.3 ps setup (``func``, slow) and +8.1 ps hold
(``func`` and ``shift``, fast), with 57.0 mW of power.
The DRC deck ran on 55 of the 272 windows, and 24,055 markers of the rules
that stock blocks also break were not judged.

Two scan chains end on a functional flip-flop whose output also feeds
logic, so their scan outputs had no buffer of their own.
The clock tree step now gives each output port that shares its net with logic
a buffer, and the lane was built again with it (the figures above).
On that layout ``electrical`` passed, 13 of 13, and ``slack`` passed, 36 of
36, at +19.3 ps setup and +6.8 ps hold.

The drop is at the register files.
Each is 6.08 um wide, so the M5 straps at a 5.4 um pitch cross its M4
supply bars once for each net, and its 1.0 mW flows through that one
crossing.
A macro grid with a finer M5 pitch over the register files would give each
bar several connections.

Not run or unchecked
--------------------

Only ``electrical`` and ``slack`` were run again on the rebuilt lane.
The unread inputs, the scan declaration and the drop were not mended.
The figures rest on the memories' typical-only views.
The lane's views were not written from the routed lane, and the top was not
timed with them.

Whole sign-off run
------------------

A second build of the routed lane at the default build folder (commit
f3d5532, signoff run signoff/chest_lane.toml -j 8 --record) passed 26
checks and failed one::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VSS: 3.7189 % (at most 1), 23.4 mV at u_covariance.g_lag[2].u_bank.u_macro
  figures: setup_slack_ns=0.019257 hold_slack_ns=0.006821 power_mw=56.995
  SIGNOFF FAIL chest_lane (not signed off): 26 passed; failed: ir

The drop stands in the pending list.
A finer M5 grid over the register files is the planned fix.
The figures of this run are in the sign-off record (runs/signoff.csv).
The rtl check rests on random cycles for 1,288 of 34,523 compare points in
the covariance squarers.
