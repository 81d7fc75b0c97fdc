Top, first clock tree, route and GDS
====================================

The top was taken from placement through its clock tree, global and
detailed routing, fill and GDS with ``make final-top`` at 8 threads, on the
views of the routed lane (one corner a session, from its extracted wires
and propagated clock).
Each step below was judged at the clock tree or at global route, reading
the worst paths and where their time went, before the next run.
Timing is the flow's own, at the slow corner for setup and the fast corner
for hold, in the flow mode (``scan_en`` and ``test_mode`` free).

Cause and fix
-------------

1. The multicycle path of the test controls in the flow mode counted its
   hold edge in the launching clock, which put 81 ``axil_clk`` endpoints
   7,858 ps short of hold after the first tree.
   It now counts in the capturing clock (``-end``).
2. The north lanes' clock pins face the row channel, which has no rows, and
   the wire from a strip buffer reached them with 305 ps of slew, over the
   pin's limit of 300 ps.
   Twelve rows under each of these pins (clock islands) take the tree's
   buffers.
   A soft blockage over the islands let repair fill them with buffers
   whose wires ran 160 um back to the strip (-281 ps after the tree), so
   the islands' rows are removed after the power grid and come back only
   for the tree.
3. Repair on the global routes took 3,012 of the long wires between the
   lanes and the strip for faults and cut them every 20 to 40 um with
   12,637 buffers, which left the paths from the east lanes at 1,083 ps a
   millimetre against 329 for the best wires, and setup at -213 ps.
   Without repair on the global routes setup was -126.4 ps and hold
   -66.5 ps, so only timing is repaired there now, and the buffering of
   placement and the tree stays (``flow/scripts/top_grt_prepare.tcl``).
4. One tree over the lane clock pins and the top's registers, with the
   lanes taken as sinks with the insertion delay of their views, put the
   top's registers at 376 to 581 ps and about 110 ps apart once the derates
   were counted, so the solver's own paths lost up to 120 ps to skew.
   The lane pins and the registers now have trees of their own under two
   root buffers at the ``clk`` port, and a chain of buffers ahead of the
   register tree's root, which every top register shares, places the mean
   register arrival the lane's insertion delay (181 ps) after the mean lane
   pin arrival (``flow/scripts/top_clock.tcl``).
5. Detailed routing left 49 spacing faults between the M8 and M9 straps,
   which need 1 um of space at a width of 1.6 um; they now have it.
6. The next run put repair buffers into the clock islands again, after the
   tree was built, and two of their nets shared one M7 track over lane 3
   for 150 um: 357 shorts that detailed routing did not clear in 18 passes.
   Once the tree stands, island rows without a clock cell are removed and
   the free sites of the others are blocked.

.. list-table::
   :header-rows: 1

   * - step
     - setup at global route
     - hold at global route
     - detailed routing
   * - one tree, before 1
     - not routed (-50.2 ps after the tree)
     - -7,857.6 ps after the tree
     - not started
   * - 1 and 2
     - -213.0 ps
     - +14.0 ps
     - not started
   * - 1 to 4
     - -2.8 ps
     - +15.0 ps
     - 49 faults, M8 and M9 spacing
   * - 1 to 5
     - -128.0 ps
     - +15.0 ps
     - 357 shorts on M7, stopped
   * - 1 to 6
     - -14.8 ps
     - +15.0 ps
     - no fault

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells after routing, lanes aside
     - 40,063
   * - clock trees
     - lane pins 381 to 388 ps, 7 ps skew; registers 322 to 335 ps below
       the delay chain; ``axil_clk`` 92 to 96 ps
   * - setup and hold after the tree, before routing
     - -76.7 ps, +3.4 ps
   * - setup and hold on the global routes
     - -14.8 ps, +15.0 ps
   * - global route
     - no gcell edge over its tracks, 28 into the 25% reserve
   * - detailed routing
     - 944,691 um of signal wire, no violation
   * - setup and hold, flow's final report
     - +39.4 ps, +0.8 ps

The route gate of the top is set to -150 ps of setup for this pass, so that
the top reached GDS and sign-off while the worst paths were still open; the
last run passed it at -14.8 ps.
A run takes about twelve minutes from synthesis to GDS.
The flow's figures read both corners in one session.
The top's first whole sign-off run is recorded in `Both levels, first full
pass to GDS and sign-off` (First round).
