Integration notes
=================

``chest`` is a hard block for the PUSCH receiver of the gNB payload.
It is placed as one macro, with its pins on the south and west edges, and
takes its supply from an M8 and M9 mesh over the whole die.

Clocks
------

``clk`` is the core clock of 1.1 GHz.
``axil_clk`` must be divided from ``clk`` by two in the chip's clock
controller, with each rising edge aligned to every second rising edge of
``clk`` at the block's pins.
The block times the two clocks together and has no synchronizer between
them, so the skew between the two pins must stay inside the block's
uncertainty of 27 ps for setup and 8 ps for hold.
In scan shift both pins take the same tester clock, at most 100 MHz.

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous active-low inputs.
Each is synchronized inside the block, so either may be asserted and
released at any time, but each must stay low for its minimum length (the
Resets section of the interface document).
After ``rst_n`` is released the block takes about 40 cycles to clear its
covariance banks before ``dsc_ready`` rises.

Ports and timing
----------------

Every input is captured by a register and every output is driven by one.
The budgets below count from the mean clock arrival at the block's port
registers, so the block's own clock insertion delay is not charged to the
chip.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - pilots (``pil_*``)
     - 360 ps
     - 340 ps (``pil_ready``)
   * - descriptors (``dsc_*``)
     - 410 ps
     - 340 ps (``dsc_ready``)
   * - estimates (``est_*``)
     -
     - 340 ps
   * - AXI4-Lite (``s_axil_*``)
     - 900 ps
     - 900 ps

Inputs are characterized with a ``BUFx4_ASAP7_75t_L`` driver and outputs with
a 4 fF load.

The estimate pins run along the whole south edge in the equalizer's
lane-interleaved order, and the pilot and descriptor pins stand in the
middle of the south edge on a second layer (Pin order in the interface
document).
The equalizer should place its receiving registers in the same order, so
that each wire runs straight south.

Lane assignment
---------------

Descriptors go to the lanes in strict rotation from lane 0 after reset.
Software or the scheduler therefore knows which lane, and so which
``est_valid`` bit, carries each beam-layer from the descriptor order alone.

Scan
----

There are eight chains from ``scan_in[k]`` to ``scan_out[k]``.
Chain k runs through the first half of a segment of the top's own
registers, then the four chains of lane k, then the rest of the segment.
For shift, ``scan_en`` and ``test_mode`` are 1 and both clock pins take the
tester clock.
``test_mode`` holds the synchronized resets inactive and opens every clock
gate.
In functional mode both must be tied to 0.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on the M8 and M9 mesh.
The static drop inside the block is held to 3% of the supply at the slow
corner, shared as 2.0% at the top level and 1.0% inside each lane.
Memory power is counted as 3.5 mW for each 256x128 SRAM and 1.0 mW for each
32x46 register file.
