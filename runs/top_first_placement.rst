Top, first placement
====================

The top RTL, with the eight lanes as hardened blocks described by views of
the placed lane, went through synthesis, floorplan, scan insertion and
placement (``make place-top timing-top``), and a global route was tried on
the placed database.
The outline follows the lane.
Four lanes of 174.58 x 163.62 um a row with 12 um channels and a 20 um strip
give a 2:1 core of 742.34 x 371.25 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, lanes aside
     - 33,488, of them 6,914 flip-flops
   * - global placement overflow, first run
     - 0.43
   * - global placement overflow, second run
     - 0.096
   * - worst setup slack, estimated wires
     - -1,888 ps
   * - global route
     - failed, 45% of the die over capacity

In the first run the top's cells could use only half of the strip.
The macro placer's 10 um soft blockages round every lane covered the upper
half of the strip and the channels.
A halo of 1 um brought the overflow from 0.43 to 0.096.

The worst path runs from the dispatcher in the middle of the strip to
lane 7, through twelve buffers whose wires detour round the lanes::

  u_dispatch.lane_dsc_data[1]$_DFF_P_/QN                           53.6
  rebuffer6975/Y (BUFx3_ASAP7_75t_SL)       wire and cell       406.9
  ...
  u_lane7/dsc_data[1] (chest_lane)                              2,579.4
  lane setup 190.7, uncertainty 27                  slack   -1,888.1

The global router reports the cause::

  GRT-9012 45% of the die asks for more than detailed routing can fill,
  up to 658% near (104.9, 21.7) um
  GRT-1285 5437 nets must cross the edge of the area from (136.2, 0.0) to
  (365.4, 373.4) um, but ... the router counts 3328 tracks across it

The lanes close M1 to M6, M7 runs north and south only, and M8 and M9 carry
power, so every signal between a lane and the strip travels east and west
inside the strip, the 12 um row channel or the north margin.
5,633 nets join the lanes to the top.
Four of the groups are per-lane copies of data that the top sends to one
lane at a time and could share as one bus with per-lane strobes.

.. list-table::
   :header-rows: 1

   * - lane pins
     - nets
     - as one shared bus
   * - ``slv_cov``
     - 1,472
     -
   * - ``fit_sum``
     - 1,248
     -
   * - ``slv_wr_data``
     - 1,024
     - 128
   * - ``dsc_data``
     - 512
     - 64
   * - ``fit_model``
     - 384
     - 48
   * - ``pil_data``, ``est_data``
     - 512
     -
   * - others
     - 481
     -

A rebuild from an empty build folder gave -1,599 ps and an overflow of
0.099, with the same paths.

The read buses ``slv_cov`` and ``fit_sum`` need their selection spread
along the strip, or narrower transfers, to come under the router's tracks.
This is an architecture change and is not made here.

The clock tree, routing, hold and the fast corner were not run.
The lane views come from the placed lane with an ideal clock.
