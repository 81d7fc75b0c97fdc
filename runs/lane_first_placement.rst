Lane, first placement
=====================

The lane RTL at ``TAPS`` = 4, as it stood while its units were still being
written, went through synthesis, floorplan, scan insertion, global and
detailed placement (``make place-lane timing-lane``).
Timing was read at the slow corner in ``func`` mode with scan flip-flops,
clock gates, 5% derates, the 10% derate on the memories' delays and
checks, and 27 ps of setup uncertainty, on estimated wires and an ideal
clock.

The outline came from the synthesized area.
With 8,935 um2 of cells, 1,033 um2 more for the scan flip-flops and 10% for
the tree, buffers and hold repair, the core is 172.42 x 161.46 um at 52%.
This is larger than the 138 x 127 um first planned, because the lane has
nearly twice the planned cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 55,022, of them 14,175 flip-flops
   * - cells after placement
     - 59,132, SLVT 10.6%
   * - utilization (cells and taps over core less macros)
     - 48.5%
   * - global placement overflow
     - 0.099
   * - worst setup slack
     - +16.2 ps, TNS 0
   * - covariance loop, worst slack
     - +77.7 ps
   * - worst hold slack, before the tree
     - -8.4 ps
   * - scan chains
     - 4, of 3,543 to 3,544 flip-flops

The worst path runs through the time weighting, from a weight index
register to a product register::

  u_time_interp.alpha_b_index[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   41.7
  _067092_/Y (OR2x6_ASAP7_75t_SL)        fanout 39               94.1
  _070238_/Y (AO22x2_ASAP7_75t_SL)       fanout 25              262.8
  ...
  u_time_interp.mix_b_ir[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     841.9
  setup 23.8, uncertainty 27                        slack       16.2

The worst loop path runs from a bank's read data back to its write data,
with the read delay and write setup derated::

  u_covariance.g_lag[2].u_bank.u_macro/rdata_out[0]               239.8
  ... select, add and saturation, 13 cells ...
  u_covariance.g_lag[2].u_bank.u_macro/wdata_in[15]               (setup 55.0)
                                                    slack       77.7

Port paths of the lane use at most 167 ps of the 302 ps that the budget
leaves it (``fit_sum`` out, ``slv_wr_data`` in).

In the first run ``scan_en`` carried the 580 ps port budget in the flow,
and timing repair spent its effort on the enable tree (worst endpoints were
``SE`` pins at -89 ps).
The flow constraints now give the test controls ten cycles, which sign-off
replaces by case analysis.

A rebuild from an empty build folder, on a later state of the RTL with
55,095 cells, gave the same picture: +18.8 ps worst setup slack, +86.9 ps on
the loop, 48.5% utilization, 11.1% SLVT and an overflow of 0.099, with four
chains of 3,545 flip-flops.

The clock tree, routing, the fast corner, hold repair and extraction were
not run.
The figures rest on the memories' typical-only views and are estimates.
