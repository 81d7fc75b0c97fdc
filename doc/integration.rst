Integration notes
=================

``chest`` is a hard block for the PUSCH receiver of the gNB payload.
It is placed as one macro, with its pins on the south and west edges, and
takes its supply from an M8 and M9 mesh over the whole die.

Outline and pins
----------------

The figures below are those of release 1.2 (the release run's build of
commit ``f8fb03a``, whose outline is that of the build of ``0495126``),
from the floorplan that the flow derives from the lane's area; the outline
of release 1.1 was 692.87 x 360.18 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 682.29 x 354.78 um, 242,063 um2, origin at the south-west corner
   * - lane (``chest_lane``, eight copies)
     - 159.03 x 148.23 um
   * - ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``
     - west edge at y = 2.08, 2.38, 2.70 and 2.96 um
   * - AXI4-Lite (write address, write data and strobes, response, read
       address, read data)
     - west edge, y = 3.28 to 35.02 um
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west edge, y = 35.34 to 40.46 um
   * - ``est_valid[7:0]``
     - south edge, x = 2.08 to 20.12 um
   * - ``est_data[255:0]``, in the equalizer's order
     - south edge, x = 22.72 to 680.22 um
   * - ``pil_valid``, ``pil_ready``, ``pil_data[31:0]``
     - south edge, x = 331.15 to 337.81 um
   * - ``dsc_valid``, ``dsc_ready``, ``dsc_data[63:0]``
     - south edge, x = 338.00 to 351.12 um

The order of the pins within each group is given in Interface, Pin order,
and every pin's place in the block's LEF of ``make handoff``.

Clocks
------

``axil_clk`` must be divided from ``clk`` by two in the chip's clock
controller and reach the block's pins aligned as given in Channel estimator
specification, Clocks and modes.
Because the block has no synchronizer between the two clocks, the skew
between the two pins must stay inside the block's setup and hold
uncertainty, which that section also gives.
In scan shift both pins take the same tester clock, which must be no
faster than the ``shift`` period.

Resets
------

Because each reset is synchronized inside the block, either may be asserted
and released at any time, but each must stay low for its minimum length
(Interface, Resets).
After ``rst_n`` is released the block clears its covariance banks before
``dsc_ready`` rises (Channel estimator specification, Cycle timing).

Ports and timing
----------------

Every input is captured by a register and every output is driven by one.
The delays outside the block are the budgets of the top ports in Channel
estimator specification, Budgets, and do not include the block's own clock
insertion delay.
Inputs are characterized with a ``BUFx4_ASAP7_75t_L`` driver and outputs with
a 4 fF load.

The estimate pins run along the whole south edge in the equalizer's
lane-interleaved order (Interface, Pin order).
The equalizer should place its receiving registers in the same order, so
that each wire runs straight south.
Because descriptors go to the lanes in strict rotation (Interface, Lane
assignment and flow control), software or the scheduler knows from the
descriptor order alone which lane, and so which ``est_valid`` bit, carries
each beam-layer.

Scan
----

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``.
Their path through the lanes and the settings of ``scan_en`` and
``test_mode`` for shift are given in Channel estimator specification,
Clocks and modes.
In functional mode both must be tied to 0.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on the M8 and M9 mesh.
The static drop inside the block is held at the slow corner to the limit
given in Channel estimator specification, Floorplan, which also gives its
split between the levels and the memory power it assumes.
The drop analysis feeds the mesh at the bump map of that section, one bump
a rail every 43.2 um in a checkerboard, each over an M9 strap of its rail.
The chip's bumps must be at least as dense, or the block's share of the
drop must be analysed again with the chip's own map.

The block's clock insertion delay, from each clock pin to the mean clock
arrival at a group of registers, is given below for release 1.2 (the
release run's build of commit ``f8fb03a``), with release 1.1's in
parentheses (the release run's build of commit ``5a7d6c9``).
"With derate" is the late arrival with the 5% OCV of the sign-off
constraints, the figure that timing across the pins sees; "without" is the
same arrival with the derates taken off.
The top's registers and the lane pins come from ``make insertion-report``
(the routed top with its own parasitics and the lane's timing view of that
corner), run on that build; the lanes' registers from the same build's
flat timing, with every lane's own parasitics.

.. list-table::
   :header-rows: 1

   * - registers
     - slow, with derate
     - slow, without
     - fast, with derate
     - fast, without
   * - top ``clk`` registers (4,193)
     - 623.0 (621.7) ps
     - 593.3 (592.1) ps
     - 426.9 (426.5) ps
     - 406.6 (406.2) ps
   * - top ``axil_clk`` registers (80)
     - 627.3 (623.5) ps
     - 597.4 (593.8) ps
     - 424.5 (429.1) ps
     - 404.3 (408.7) ps
   * - lane clock pins (eight)
     - 424.9 (423.0) ps
     - 404.7 (402.9) ps
     - 296.8 (294.4) ps
     - 282.7 (280.4) ps
   * - registers of the eight lanes, mean of each lane
     - 630.5 to 636.1 (627.7 to 632.0) ps
     - not measured
     - 428.2 to 435.1 (425.4 to 430.6) ps
     - not measured

The chip's clock tree should reach the two clock pins with the same skew
that it keeps between its own register groups.

At the locked sustained workload the block draws 245.0 mW in release 1.2
(470.0 mW in release 1.1): the top's own cells 11.6 mW and each lane
29.2 mW, of which 19.4 mW are its memories (the specification's 17.0 mW
and 2.4 mW from their Liberty), by the sign-off's power checks of the top
and the lane in the release run. The ``dwell`` revision draws 245.0 mW
in its top's run. The memories' power
rests on their typical-only models and the specification's assumption, so
these figures are estimates.

Hand-off views
--------------

``make handoff`` collects, for each revision (``build/handoff/base`` and
``build/handoff/dwell``) and for the block and one lane, the GDS, the LEF
abstract, a timing view for each of the slow, fast and typical corners
(each written in a session of its own, from constraints without a driving
cell), the netlist, the SPEF, and the constraints of each sign-off mode
(``func`` and ``shift``) as plain SDC: the project's constraints read on
the routed level at the slow corner with its clock propagated and written
back, so that every port budget stands as a number against a named
reference register.
The lane's views are only needed to time the block flat.

The two revisions' views differ only where the dwell ECO touched the
layout: the lane's LEF is the same file in both (the ECO keeps pins and
outline, and the flow compares the two abstracts), and the block's LEF has
the same pins and outline.
A chip that integrates the ``dwell`` revision takes every view from
``build/handoff/dwell``; mixing a ``base`` lane view into a ``dwell`` block
is not a combination that was timed.

Dwell revision
--------------

The two revisions have the same pins and outline.
In the ``base`` revision descriptor bits 24:22 are ignored and may carry
any value.
In the ``dwell`` revision the scheduler must set bit 22 + m when DMRS
symbol m of the beam-layer falls in a dwell transition of the beam-hopping
schedule, and clear it otherwise (Interface, Allocation descriptor).
The pilots of a marked symbol must still be sent, and the estimates keep
their count, order and timing.
A mark removes the symbol only from the covariance and the Doppler fit, as
specified, so its pilots still feed the frequency interpolation
and the time interpolation of the estimates, and with every symbol marked
each estimate rests on marked pilots alone (Channel estimator
specification, Dwell revision).
Whether this is intended is a question open with the customer.
The ``dwell`` revision's sign-off does not rest on the answer: it checks
the behaviour that the specification gives.
If the marked symbols' pilots should also leave the interpolation, that is
a change of the specification and of the ECO, and the revision would be
signed off again.
A mark can also narrow the Doppler range that the fit resolves, as that
section shows.
