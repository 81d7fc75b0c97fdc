Interface
=========

The channel estimator ``chest`` receives the descrambled DMRS pilots of one
beam-layer at a time from the RE demapper, together with an allocation
descriptor from the uplink scheduler, and returns one channel estimate per
resource element of the allocation to the equalizer.
Eight estimator lanes (``chest_lane``) work in parallel.
All ports except the AXI4-Lite slave belong to the core clock ``clk``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 550 MHz, rising edges aligned with every second rising edge of ``clk``
   * - ``axil_rst_n``
     - in
     - 1
     -
     - AXI4-Lite reset, active low, asynchronous assertion
   * - ``pil_data``
     - in
     - 32
     - ``clk``
     - pilot, I in bits 15:0, Q in bits 31:16, two's complement
   * - ``pil_valid``
     - in
     - 1
     - ``clk``
     - pilot valid
   * - ``pil_ready``
     - out
     - 1
     - ``clk``
     - pilot ready, registered
   * - ``dsc_data``
     - in
     - 64
     - ``clk``
     - allocation descriptor
   * - ``dsc_valid``
     - in
     - 1
     - ``clk``
     - descriptor valid
   * - ``dsc_ready``
     - out
     - 1
     - ``clk``
     - descriptor ready, registered
   * - ``est_data``
     - out
     - 256
     - ``clk``
     - estimates, lane l in bits 32l+31 to 32l, I in the low half
   * - ``est_valid``
     - out
     - 8
     - ``clk``
     - estimate valid, one bit per lane
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - ``axil_clk``
     - write address channel
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axil_clk``
     - write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``axil_clk``
     - write response channel
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - ``axil_clk``
     - read address channel
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axil_clk``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains, stitched after synthesis (``scan_out`` is tied low in the RTL)

AXI4-Lite protections (``awprot``, ``arprot``) are not used and have no ports.

Allocation descriptor
---------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - function
   * - 6:0
     - ``nprb``
     - PRB count, 1 to 106
   * - 7
     - ``occ``
     - frequency cover code, 1 negates every odd-numbered pilot
   * - 9:8
     - ``dmrs_count``
     - number of DMRS symbols, 1 to 3
   * - 13:10
     - ``dmrs_pos0``
     - slot symbol of DMRS symbol 0
   * - 17:14
     - ``dmrs_pos1``
     - slot symbol of DMRS symbol 1
   * - 21:18
     - ``dmrs_pos2``
     - slot symbol of DMRS symbol 2
   * - 24:22
     - ``dwell``
     - dwell-transition marks, bit 22 + m for DMRS symbol m, read by the ``dwell`` revision only
   * - 31:25
     - reserved
     - ignored
   * - 47:32
     - ``tag``
     - beam-layer tag, ignored
   * - 63:48
     - reserved
     - ignored

A descriptor is valid when ``nprb`` is 1 to 106, ``dmrs_count`` is 1 to 3
and the positions of the present symbols are strictly increasing and below 14.
``nprb`` of 0 is taken as 1 and values above 106 as 106, and ``dmrs_count``
of 0 is taken as 1.
Other invalid descriptors give unspecified estimates, but the lane still takes
the pilot count below and does not stall.

The two revisions read the same fields except ``dwell``.
The ``base`` revision ignores it.
The ``dwell`` revision leaves a marked symbol that is present out of the
covariance and the phase fit, and ignores the bits of absent symbols
(Channel estimator specification, Dwell revision).
A marked symbol keeps its pilots on the pilot port, its place in the pilot
count and its position among the DMRS symbols, so the estimates keep their
count, order and timing.

The pilot count of a beam-layer is P x ``dmrs_count`` with P = 6 x ``nprb``.
Pilots arrive symbol by symbol, and within a symbol in subcarrier order.
Pilot j of a symbol belongs to subcarrier 2j of the allocation (DMRS type 1).

Estimates
---------

A beam-layer gives 12 x ``nprb`` x (14 - ``dmrs_count``) estimates.
They leave subcarrier by subcarrier, from subcarrier 0 upwards, and within a
subcarrier in slot symbol order, skipping the DMRS symbols.
The estimates of one beam-layer leave on consecutive cycles, and ``est_valid``
of the lane is high for exactly that many cycles.
``est_data`` keeps its last value when ``est_valid`` is low, except in the
two cycles after ``rst_n`` asserts (`Resets`_).
An estimate has I in bits 15:0 and Q in bits 31:16, two's complement.
There is no back-pressure on the estimate port.

Lane assignment and flow control
--------------------------------

Descriptors are assigned to lanes in strict rotation.
The first descriptor after reset goes to lane 0, the next to lane 1, and so
on, with lane 0 again after lane 7.
When the next lane in the rotation cannot take a beam-layer, ``dsc_ready``
stays low until it can, even if another lane is free.
An equalizer therefore finds the beam-layer of each estimate from the
descriptor order alone.

After a descriptor is accepted, exactly the beam-layer's pilot count is
accepted on the pilot port, and ``pil_ready`` is low otherwise.
A pilot offered without an accepted descriptor waits.
The next descriptor is accepted only after the last pilot of the previous
one, so a descriptor and pilots offered together are taken descriptor
first.
A lane can take a new beam-layer when it is not taking pilots, the solver has
read its covariance banks for the previous beam-layer, and its pilot-buffer
side is free.

Pin order
---------

The estimate pins run along the south edge from west to east in the
equalizer's order: ``est_valid[0]`` to ``est_valid[7]``, then for each bit b
from 0 to 31 the bits ``est_data[32l+b]`` of lanes l = 0 to 7.
They are spread evenly over the south edge.

The pilot and descriptor pins stand in the middle of the south edge on a
second layer, from west to east in the RE demapper's and scheduler's order:
``pil_valid``, ``pil_ready``, ``pil_data[0]`` to ``pil_data[31]``,
``dsc_valid``, ``dsc_ready``, ``dsc_data[0]`` to ``dsc_data[63]``.

The AXI4-Lite, clock, reset and scan pins stand on the west edge, from south
to north: ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``, the AXI4-Lite
channels in the order of the table above, ``scan_en``, ``test_mode``,
``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``.

Lane ports
----------

Every lane input and output is registered inside the lane.
``T`` is the tap count ``TAPS``.
The data inputs (``dsc_data``, ``pil_data``, ``slv_rd_addr``,
``slv_wr_addr``, ``slv_wr_data`` and ``fit_model``) are one bus of the top
shared by all eight lanes, and a lane takes them only in the cycle of its
own strobe.
The cycles below count at the lane pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the top's registered reset copy, active low
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan
   * - ``dsc_valid``, ``dsc_data``
     - in
     - 1, 64
     - descriptor of the lane's next beam-layer, taken with the one-cycle strobe
   * - ``pil_valid``, ``pil_data``
     - in
     - 1, 32
     - pilots of that beam-layer, one with each strobe
   * - ``sts_ready``
     - out
     - 1
     - lane can take a descriptor
   * - ``sts_busy``
     - out
     - 1
     - lane holds a beam-layer that has not left completely
   * - ``sts_done``
     - out
     - 1
     - one-cycle pulse in the cycle of the last estimate of a beam-layer at the lane pins
   * - ``sts_sat``
     - out
     - 1
     - one-cycle pulse when a covariance sum saturates
   * - ``slv_req``
     - out
     - 1
     - solve request, held until ``slv_grant``
   * - ``slv_grant``
     - in
     - 1
     - one-cycle pulse, the solver starts this lane's beam-layer
   * - ``slv_nsb``
     - out
     - 6
     - number of subbands of the requested beam-layer, 6 to 32
   * - ``slv_rd``, ``slv_rd_addr``
     - in
     - 1, 5
     - read the T bins of one subband and clear them, at most one read in T cycles
   * - ``slv_cov``
     - out
     - 46
     - bin of lag k in cycle t + 3 + k after ``slv_rd`` in cycle t, k = 0 to T-1, imaginary part in the upper 23 bits
   * - ``slv_wr``, ``slv_wr_addr``, ``slv_wr_data``
     - in
     - 1, 7, 32T
     - write one tap set, tap i in bits 32i+31 to 32i, I in the low half
   * - ``slv_done``
     - in
     - 1
     - one-cycle pulse, taps and phase model of the beam-layer are written
   * - ``fit_sum``
     - out
     - 52
     - sum of DMRS symbol m in cycle g + 3 + m after ``slv_grant`` in cycle g, m = 0 to 2, imaginary part in the upper 26 bits
   * - ``fit_present``, ``fit_pos``, ``fit_dwell``
     - out
     - 3, 12, 3
     - presence flags from ``dmrs_count``, slot positions and ``dwell`` bits of the requested beam-layer's DMRS symbols, stable from the cycle before ``slv_req`` rises to the third cycle after ``slv_done``
   * - ``fit_wr``, ``fit_model``
     - in
     - 1, 48
     - phase model write: a in bits 15:0, b in 31:16, c in 47:32
   * - ``est_valid``, ``est_data``
     - out
     - 1, 32
     - estimates

The lane's pins and its ``fit_present`` are the same in both revisions.
In the ``dwell`` revision the phase fit uses DMRS symbol m only when bit m
of ``fit_present`` is 1 and bit m of ``fit_dwell`` is 0, and the lane adds
no product of a marked symbol to ``slv_cov``.
The base revision's fit reads ``fit_present`` alone and leaves
``fit_dwell`` unconnected.

Registers
---------

The AXI4-Lite slave decodes a 12-bit byte address.
Every register is 32 bits wide at a word address, and the two low address
bits are ignored.
Reads of an unmapped address return 0, and writes to it and to read-only
registers are ignored.
Every response is OKAY.
Byte strobes apply to read-write registers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x43484531
     - block identifier
   * - 0x004
     - ``SOLVER_CFG``
     - RW
     - 0x00000086
     - bits 3:0 ``load_shift``, bits 7:4 ``pivot_shift``, other bits read 0
   * - 0x008
     - ``SCRATCH``
     - RW
     - 0x00000000
     - free for software
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 lane busy, bits 15:8 lane ready, bit 16 solver busy
   * - 0x010
     - ``SOLVE_MAX``
     - RO
     - 0
     - bits 7:0 worst cycles of one subband solve since reset or clear
   * - 0x014
     - ``CLEAR``
     - WO
     -
     - writing 1 to bit 0 clears ``SOLVE_MAX``, ``SAT_FLAGS`` and the counters, whatever the byte strobes, and reads 0
   * - 0x018
     - ``SAT_FLAGS``
     - RO
     - 0
     - bits 7:0, set when a lane's covariance sum saturates
   * - 0x01C
     - ``DSC_COUNT``
     - RO
     - 0
     - descriptors taken, bits 15:0, wrapping
   * - 0x020 + 4l
     - ``DONE_COUNT[l]``
     - RO
     - 0
     - beam-layers that lane l has completed, bits 15:0, wrapping, l = 0 to 7

Writes are taken when both the address and the data channel are valid, and
``awready`` and ``wready`` rise together for one cycle.
A new write is not taken while its response waits for ``bready``, and a new
read is not taken while its data waits for ``rready``.
A write takes effect at the ``axil_clk`` edge that ends its handshake, and a
read returns the registers as they stand just before the edge that ends its
handshake.
A read accepted in the same ``axil_clk`` cycle as a write therefore returns
the value from before the write, and a read accepted in a later cycle
returns the written value.

``SOLVER_CFG`` reaches the solver of the ``clk`` domain as an ordinary timed
path (Channel estimator specification, Clocks and modes).
Each subband solve takes the value that stands in its slot cycle 0, the
cycle before its ``slv_rd`` (Channel estimator specification, Solver
arithmetic, Schedule).

The status registers (``STATUS``, ``SOLVE_MAX``, ``SAT_FLAGS``,
``DSC_COUNT`` and ``DONE_COUNT``) belong to the ``clk`` domain, so a read
returns the values that they hold in the second ``clk`` cycle of the
``axil_clk`` cycle of its handshake.
Each shows an event of cycle t (Verification, Cycle numbering) from the
cycle that the table gives.

.. list-table::
   :header-rows: 1

   * - register
     - event in cycle t
     - shown from cycle
   * - ``DSC_COUNT``
     - descriptor taken at the port
     - t + 2
   * - ``DONE_COUNT[l]``
     - last estimate of a beam-layer of lane l at the port
     - t
   * - ``SAT_FLAGS`` bit l
     - pilot of lane l taken at the port whose product saturates a covariance sum
     - t + 10
   * - ``SOLVE_MAX``
     - last ``slv_wr`` of a subband at the lane pin
     - t + 1
   * - ``STATUS`` lane busy, set
     - descriptor of the lane taken at the port
     - t + 5
   * - ``STATUS`` lane busy, clear
     - last estimate of a beam-layer at the port, when the lane holds no other
     - t + 1
   * - ``STATUS`` lane ready, set
     - the lane's ready condition (Channel estimator specification, Cycle
       timing) starts to hold
     - t + 2
   * - ``STATUS`` lane ready, clear
     - descriptor of the lane taken at the port
     - t + 5
   * - ``STATUS`` solver busy, set
     - ``slv_grant`` at a lane pin
     - t + 1
   * - ``STATUS`` solver busy, clear
     - ``slv_done`` at a lane pin, with no ``slv_grant`` in t + 1
     - t + 2

A write of 1 to bit 0 of ``CLEAR`` taken in the ``axil_clk`` cycle of
``clk`` cycles w and w + 1 clears ``SOLVE_MAX``, ``SAT_FLAGS`` and the
counters at the end of cycles w + 2 and w + 3, so they hold 0 in cycles
w + 3 and w + 4.
An event that the table would show in either of those cycles is not
counted, and events shown from cycle w + 5 on count from 0.

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous inputs, each synchronized in its
own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - resets
     - keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - dispatcher, lanes, solver, phase fit, ``est_valid``, status sources
     - ``SOLVER_CFG``, ``SCRATCH`` and the AXI4-Lite slave
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles
     - AXI4-Lite slave, ``SOLVER_CFG``, ``SCRATCH``, ``CLEAR``
     - all of the core
   * - both
     - the longer of the two
     - everything
     -

The ready outputs of a domain (``pil_ready``, ``dsc_ready``, and
``awready``, ``wready``, ``arready``) are cleared by the synchronizer's
output, one cycle before the logic behind them takes the reset, so no
transfer is accepted while that logic is in reset.
They rise again only after that logic has left reset.
A beam-layer that has not left completely when ``rst_n`` asserts is lost,
including one whose descriptor or pilot is taken in that cycle.
The first ``axil_clk`` edge that samples ``axil_rst_n`` low still ends a
handshake whose ready was high, and that access takes effect.
A write of ``CLEAR`` clears, a write of ``SOLVER_CFG`` or ``SCRATCH`` holds
the written value for one ``axil_clk`` cycle before the reset clears it, and
a read returns its data.
Its response, like any response still waiting at that edge, stands in the
next ``axil_clk`` cycle only and is lost unless it is taken there.
After ``rst_n`` the lanes clear their covariance banks (32 cycles) before
``dsc_ready`` rises.
During ``rst_n`` alone the AXI4-Lite slave keeps working, and the status
registers hold their reset values from cycle c + 2 of an assertion in
cycle c.
They take the reset from the top's registered reset copy, one cycle after
the ready outputs, so a read that returns the values of cycle c or c + 1
shows the events from before the reset.
During ``axil_rst_n`` alone ``SOLVER_CFG`` returns to its reset value, and the
core, which keeps working, uses that value from its next subband solve.

``est_data`` is not reset.
When ``rst_n`` asserts in cycle c while a lane sends estimates, that lane's
``est_data`` takes the lane's next two values in cycles c + 2 and c + 3,
after ``est_valid`` has fallen, and then keeps its value.
