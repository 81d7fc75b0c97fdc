Lane at TAPS 3, placement
=========================

The lane was built again after ``TAPS`` was set to 3, with ``slv_cov``
narrowed to one bin and ``fit_sum`` to one symbol sum a cycle
(``make synth-lane floorplan-lane place-lane timing-lane views-lane``).
Timing was read under the same conditions as in Lane, first placement.

The tap count was chosen by the cell count of trial synthesis, against the
estimate of 29,000 cells a lane.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells after synthesis
     - macros a lane
   * - 3
     - 46,339 (46,955 in the trial, before the read buses were narrowed)
     - 7
   * - 4
     - about 55,000 (55,022 and 56,023 on earlier states of the RTL)
     - 8
   * - 5
     - 65,293 (trial)
     - 9

The outline was derived again from the measured area, as given in Channel
estimator specification, Floorplan, and came out 10.8 um wider than tall.
The three covariance banks stand in the south band in the arrangement of
that section.

.. list-table::
   :header-rows: 1

   * - figure
     - ``TAPS`` = 4, first placement
     - ``TAPS`` = 3
   * - cells after synthesis
     - 55,022
     - 46,339, of them 11,163 flip-flops
   * - cells after placement
     - 59,132
     - 49,221
   * - core
     - 172.42 x 161.46 um
     - 159.57 x 148.77 um
   * - utilization (cells and taps over core less macros)
     - 48.5%
     - 48.4%
   * - SLVT share
     - 10.6%
     - 11.0%
   * - global placement overflow
     - 0.099
     - 0.099
   * - worst setup slack, TNS
     - +16.2 ps, 0
     - +20.6 ps, 0
   * - covariance loop, worst slack
     - +77.7 ps
     - +108.3 ps
   * - worst hold slack, before the tree
     - -8.4 ps
     - -6.2 ps
   * - scan chains
     - 4 of 3,543 to 3,544
     - 4 of 2,790 to 2,791

The worst path is again in the time weighting, from a weight index register
to a product register::

  u_time_interp.alpha_b_index[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)    50.4
  _073525_/Y (INVx4_ASAP7_75t_SL)          fanout 38            191.4
  _078872_/Y (INVx6_ASAP7_75t_SL)          fanout 30            264.1
  ...
  u_time_interp.mix_b_ir[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)     828.4
  setup 32.9, uncertainty 27                        slack       20.6

The worst loop path runs from the read data of bank 2 to its forward
register and write data, with the read delay derated::

  u_covariance.g_lag[2].u_bank.u_macro/rdata_out[0]               239.8
  ... select, add and saturation, 16 cells ...
  u_covariance.g_lag[2].forward[16]$_DFF_P_/D                     712.5
                                                    slack      108.3

The floorplan check and the placement checks in both sign-off modes passed
(27 of 27 floorplan items).

The clock tree, routing, the fast corner, hold repair and extraction were
not run.
The figures rest on the memories' typical-only views and are estimates.
