Scan shift and reset simulations
================================

Two checks of the project's own cover what sign-off does not: a shift of
every scan chain of the placed netlist, and a four-state simulation of the
RTL in which no control output may be unknown once the resets have been
applied.
Both run in the simulator named in ``tools/`` and are grouped under
``make signoff-own``, outside CI.

Scan shift
----------

``make scan-sim-lane`` writes the netlist of the placed lane
(``3_place.odb``, set by ``SCAN_LANE_STAGE``) and builds cell models from the
slow-corner Liberty of the LVT, RVT and SLVT cells into the build folder.
The clock gates have a state table that the Liberty reader leaves out, so
their latch model is written by the same script.
``scripts/scan_sim.py`` then traces each chain in the netlist from
``scan_in[k]`` to ``scan_out[k]`` through buffers, inverters, lockup latches
and hardened lanes, and stops on a fork, a break, a loop or a wrong output
port.
The sum of the traced chains must equal the number of scan flip-flops in the
netlist.

The testbench holds ``scan_en`` and ``test_mode`` at 1, drives both clocks
from one 100 MHz clock, and shifts twice the longest chain plus 16 bits into
every chain: a walking one for the first 64 bits, then a pseudo-random stream
of each chain's own.
Every flip-flop starts unknown, so the output of a chain of length L must be
unknown for exactly L cycles and must then give back every bit sent, inverted
when the chain holds an odd number of inversions (``SDFHx1`` has only
``QN``).

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops traced
     - polarity
     - bits compared
     - result
   * - 0
     - 2,791
     - inverting
     - 2,807
     - pass
   * - 1
     - 2,791
     - inverting
     - 2,807
     - pass
   * - 2
     - 2,791
     - inverting
     - 2,807
     - pass
   * - 3
     - 2,790
     - non-inverting
     - 2,808
     - pass

The 11,163 flip-flops on the chains are all the scan flip-flops of the lane,
and the lengths agree with the stitching report.
The run takes about 10 s, and ``make signoff-own`` about 30 s.

``make scan-sim-case`` bypasses one flip-flop in the middle of lane chain 2
in a copy of the netlist.
The trace refuses the copy::

  chain 2: broken, net _003094_ after 1394 flops leads to \u_tap_store.g_set[40].taps[33]$_DFF_P_, \u_tap_store.g_set[57].taps[51]$_DFF_P_

and the testbench built for the good netlist fails on that chain alone::

  chain 2: length 2791, first known bit at cycle 2790, 1407 mismatches, FAIL

The top has its own target, ``make scan-sim-top``, which reads the placed top
with the lane netlist in each of the eight lanes.
The trace passed: every chain has 11,671 flip-flops (11,665 for chain 7),
of which 11,163 are the lane's, chain 0 holds the one lockup latch, and
every chain is inverting.
The simulation of 425,000 cells (31,467 at the top and 49,228 in each lane)
over 23,358 cycles had not ended after 30 minutes and was stopped, so the
top's chains are traced but not yet shifted, and the target is not part of
``signoff-own``.

Reset simulation
----------------

``make xprop-sim`` runs ``tests/xprop/chest_xprop_tb.sv`` on the RTL of
``chest``, with the memory models and the clock gate's model.
Every register starts unknown, and the data inputs are unknown whenever
their valid is low.
Both resets are applied at their minimum length (8 ``clk`` cycles, which
covers the 4 ``axil_clk`` cycles), then ``axil_rst_n`` alone for 4
``axil_clk`` cycles, ``rst_n`` alone for 8 ``clk`` cycles and both together
again, each followed by an AXI4-Lite write and two reads and 60 idle cycles.
From the last cycle of the first reset on, ``pil_ready``, ``dsc_ready``,
``est_valid``, the AXI4-Lite valids and readies and ``scan_out`` are sampled
at every falling edge of ``clk`` and must be known.
The design's own assertions are held off until that cycle, because before the
reset reaches them their disable condition is unknown and all of them fire
once.

The run passes in under a second: 352 cycles checked, no unknown control
output.
``make xprop-case`` applies ``tests/cases/xprop/pil_ready_no_reset.patch``,
which removes the reset of the ``pil_ready`` register, to a copy of the RTL,
and expects the failure::

  cycle 7: unknown control output: pil_ready x dsc_ready 0 est_valid 00000000 awready 0 wready 0 bvalid 0 arready 0 rvalid 0 scan_out 00000000

Not covered
-----------

The scan shift runs without delays on the placed netlist, before the clock
tree, so it shows the order and polarity of the chains but not shift timing
or hold, which sign-off checks in the ``shift`` mode.
No capture cycle is simulated and the top's chains have not been shifted.
The reset simulation sends no pilots or descriptors, so it shows that the
control outputs leave the unknown state but not how they behave under
traffic across a reset, which the chip testbench covers.
It starts from an unknown state rather than a random one, and the unknown
data inputs are only applied while their valid is low.
