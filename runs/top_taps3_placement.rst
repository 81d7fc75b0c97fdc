Top, placement with the lanes at TAPS 3
=======================================

The top was placed again with the views of the placed lane at ``TAPS`` = 3
and with the shared top-to-lane buses, then routed globally on the placed
database (``make place-top timing-top route-check-top``).
Timing was read at the slow corner in ``func`` mode with an ideal clock and
the lane's slow view.
Global routing used the platform's capacity reduction of 25% on M2 to M7.

Cause
-----

With the 20 um strip of the first placement, the route still overflowed,
though by less than before.
The route had 202,699 tracks over capacity, on 8% of the die and by up to
230%.
Almost all of it lay on the horizontal layers (M2 67,642, M4 66,821, M6
56,261 tracks), because the lanes close M1 to M6 and M7 runs north and
south.
Sorted by place, the congestion report gave:

.. list-table::
   :header-rows: 1

   * - place
     - direction
     - gcells over
     - tracks over
   * - row channel, over lanes 1, 2, 5 and 6
     - horizontal
     - 5,712
     - 37,598
   * - strip
     - horizontal
     - 4,208
     - 27,418
   * - column channels of the south row, most in the middle one
     - vertical
     - 2,880
     - 9,774

Two things filled these places.
First, the strip was too low for the nets that cross it.
At the middle of the die about 1,600 placed nets cross a north-south line,
while the 20 um strip holds about 880 horizontal tracks after the 25%
reduction and the row channel about 530.
The solver was stretched over 330 um of the strip, so that its own nets
became long east-west wires too.
Second, repair had put 6,403 of its 10,043 buffers into the channels, most
of them in the row channel and the middle column channel.
The nets to the north lanes then ran along the row channel to the middle
column channel, in place of crossing the south lanes on M7.
The worst setup path, -1,097 ps, ran from a ``slv_wr_data`` register of the
solver to lane 7 through nine buffers, with stages of 30 to 48 fF on these
detours.

Fix
---

Each step was judged at global route.

1. The strip takes all the height that the outline leaves below the lanes,
   less 2 um north of them, which is 29.70 um at 2:1.
   The overflow halved, and what was left sat in the middle column channel
   and over the south lanes, where nets turned towards buffers in the
   channel.
2. The top's rows end at the strip (``flow/scripts/top_fence.tcl``), so
   that repair places its buffers in the strip and the nets to the north
   lanes run on M7.
   The remaining overflow lay in the middle of the strip only, and every
   path across a lane edge met timing.
   The worst path was now ``scan_out[7]`` in ``func`` mode, from the last
   chain of lane 7 to the west port, 140 ps over its 300 ps budget.
   Repair judged the clock out of reach because of it and stopped early,
   which left 160 solver endpoints at up to -58 ps.
3. Top chain k now runs through the first half of the top's segment k, then
   the chains of lane k, then the rest of the segment
   (``flow/scripts/scan_stitch.tcl``), so both ends are top registers near
   the south edge.
4. The outline goes to 1.93:1, which gives a strip of 42.12 um and a core of
   690.93 x 358.02 um.
   The lanes now stand on a grid of 0.432 um, common to the sites and the M4
   tracks, because placing had moved them onto the track grid and widened
   two channels to 12.08 um.
   The channels are 11.93 um.
5. The top's placement density goes from 0.70 to 0.60, which spreads the
   dispatcher and solver in the middle of the strip.

.. list-table::
   :header-rows: 1

   * - step
     - strip
     - global route overflow, tracks
     - die over capacity
     - worst setup slack, placement
     - TNS, placement
   * - first placement (``TAPS`` = 4)
     - 20.00 um
     - not routed to the end
     - 45%
     - -1,888 ps
     -
   * - ``TAPS`` = 3, as before
     - 20.00 um
     - 202,699
     - 8%, up to 230%
     - -1,097 ps
     - -290,719 ps
   * - 1, strip at 2:1
     - 29.70 um
     - 100,589
     - 5%, up to 420%
     - -986 ps
     - -183,770 ps
   * - 2, no rows above the strip
     - 29.70 um
     - 22,704
     - 2.1%, up to 117%
     - -140 ps
     - -4,005 ps
   * - 4 without 3, outline 1.94:1
     - 40.50 um
     - 199
     - 0.0%, up to 111%
     - -123 ps
     - -10,866 ps
   * - 3 and 4
     - 42.12 um
     - 133
     - 0.0%, up to 105%
     - +22.1 ps
     - 0
   * - 3, 4 and 5
     - 42.12 um
     - 97
     - 0.0%, up to 102%
     - +30.2 ps
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 693.09 x 360.18 um, 690.93 x 358.02 um
   * - cells after synthesis, lanes aside
     - 22,918, of them 4,062 flip-flops
   * - cells after placement
     - 31,467, of them 8,542 buffers, SLVT 18.3%
   * - strip utilization (cell area over strip area)
     - 15.4%
   * - global placement overflow
     - 0.099
   * - worst setup slack, TNS, estimated wires
     - +30.2 ps, 0
   * - worst setup slack, TNS, on the global routes
     - +18.9 ps, 0
   * - global route
     - 97 tracks over on 88 gcells (M2 22, M4 70, M6 5), 102% at most

The worst path at placement is inside the solver's multiplier::

  u_solver.u_core.u_multiply.op_b_im[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)  46.3
  ... AO21 carry chain ...
  u_solver.u_core.u_multiply.ri_low[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   827.5

The router's summary::

  Total         11079909       1570186           14.17%     3 /  0 / 97
  Tightest area (347.7, 21.7) (350.0, 23.9) um: 102% of what detailed
  routing can fill; 0.0% of the die is above 100%.

Open points
-----------

The route still overflows by 97 tracks, one to three on each of 88 gcells in
the middle of the strip, which detailed routing may or may not absorb.
A capacity reduction of 20% in place of 25% on M3 to M7 still left 36
tracks, a density of 0.50 left 123, and pilot and descriptor pins spread to
0.4 um left 186, so none of these was kept.
The placement checks of the top fail in both modes on check_setup, because
the reset inputs ``rst_n`` and ``axil_rst_n`` have no input delay.
They also found the lockup latch of chain 0 off the supply nets, which
``global_connect`` after stitching now mends.
The clock tree, detailed routing, hold repair, the fast corner and
extraction were not run.
With no rows in the channels, the clock tree must drive the north lanes'
clock pins from buffers in the strip, which is untried.
The lane views come from the placed lane with an ideal clock, and the
memories inside it have typical-only views, so the figures are estimates.
