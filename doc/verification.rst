Verification
============

The design is verified against a Python reference model that is exact to
the bit and to the cycle at every lane's estimate port.
The model writes the vectors of each testbench case into ``tests/cases``,
and the self-checking testbench ``chest_tb`` drives them into ``chest`` and
compares every lane's ``est_valid`` and ``est_data`` with them cycle by
cycle.

Cycle numbering
---------------

Cycle c is the clock period that follows rising edge c of ``clk``.
A signal's value in cycle c is the value that a register clocked at edge
c + 1 captures.
The testbench changes its inputs just after a rising edge.
Cycle 0 follows the first rising edge at which ``rst_n`` and ``axil_rst_n``
are both high, and ``axil_clk`` rises together with ``clk`` at the start of
every even cycle.
A transfer takes place in cycle c when valid and ready are both high in
cycle c.

Offering rules
--------------

Descriptor i is offered from cycle max(d + 1, at[i]), where d is the cycle
in which descriptor i - 1 was taken (-1 for the first), and held until it is
taken.
Pilot i is offered from cycle a + 1 + gap[i], where a is the cycle in which
pilot i - 1 was taken (-1 for the first), and held until it is taken.

Case files
----------

Each case is a folder under ``tests/cases`` with these files, one value per
line in hexadecimal, for ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - file
     - width
     - content
   * - ``meta.hex``
     - 32
     - line 0 descriptors, 1 pilots, 2 lines of ``sched.hex``, 3 to 10 estimates of lanes 0 to 7, 11 the longest interval between the first estimates of consecutive beam-layers after the first on any lane (0 where no lane has three), 12 the worst solve time in cycles
   * - ``dsc.hex``
     - 64
     - descriptors in order
   * - ``dsc_at.hex``
     - 32
     - earliest offering cycle of each descriptor
   * - ``pil.hex``
     - 32
     - pilots in order
   * - ``pil_gap.hex``
     - 8
     - idle cycles before each pilot is offered
   * - ``est0.hex`` to ``est7.hex``
     - 32
     - expected estimates of each lane, in order
   * - ``sched.hex``
     - 96
     - one line per run of ``est_valid`` high: lane in bits 95:64, first cycle in bits 63:32, length in bits 31:0, in order of first cycle

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - ``workload3``
     - sustained workload, three beam-layers per lane of 106 PRBs and three DMRS symbols, back to back
   * - ``workload1``
     - the same with one DMRS symbol
   * - ``mixed``
     - mixed allocations from 1 to 106 PRBs, one to three DMRS symbols, a one-symbol beam-layer after a three-symbol one on the same lane, the cover code, pilots near full scale that saturate the covariance sums, gaps between pilots and between descriptors, a 17-PRB beam-layer on lane 0 whose last subband holds two pilots and whose last pilot of each symbol comes after a pause of 3 cycles, a 26-PRB beam-layer whose last subband holds one pilot and whose subband 12 lies in a deep fade that leaves a kept pivot below 2^8, descriptors with ``nprb`` of 0 and 120, an 83-PRB beam-layer whose subbands of 16 pilots end on one of two, and a 90-PRB beam-layer whose pilots near full scale put r(0) of 18 of its 31 subbands at the rail
   * - ``small``
     - a few short beam-layers on every lane, for the reset and register runs

Estimator accuracy
------------------

The model tests in ``tests/model/test_accuracy.py`` hold the fixed-point
solver and the whole estimate path against the true channel of the
channel generator.
A figure is the error of the FIR values on pilot subcarriers (even) or
between pilots (odd), relative to the error of the raw LS estimates on the
pilots, averaged over seeds 0 to 3.
A level is the mean of abs(estimate) / abs(channel) of one subcarrier over
its data symbols and the seeds, on a flat channel at 40 dB SNR and half of
full scale.

.. list-table::
   :header-rows: 1

   * - test
     - case
     - pass when
   * - ``test_flat_channel_noise_reduction``
     - 106 PRBs, flat, 10 dB
     - no fallback, the pilot gain within -0.5 and +1.0 dB of
       10 log10(``TAPS``), the odd gain above it less 0.5 dB, the taps
       within 0.1 dB of the floating-point solve
   * - ``test_delay_spread``
     - 106 PRBs, four paths, 10, 20 and 30 dB
     - fixed point within 0.3 dB of floating point, odd error below twice the
       LS error, pilot error below the LS error at 10 dB
   * - ``test_wide_allocation_at_high_snr``
     - 106 PRBs, flat and four paths, 20 and 30 dB
     - no fallback, pilot gain above 4 dB, odd gain above 3 dB. Listed as
       an expected failure at 30 dB, where the odd gain is 1.30 dB (flat)
   * - ``test_one_symbol_small_allocation``
     - 6, 17 and 106 PRBs, one DMRS symbol, flat, 20 dB
     - pilot gain above 0 dB, odd gain above 2 dB
   * - ``test_two_pilot_subbands_at_low_snr``
     - 6 PRBs, one DMRS symbol, flat, -5 and 0 dB
     - no fallback, pilot gain above 0.5 dB, odd gain above 2 dB
   * - ``test_two_paths_one_microsecond_apart``
     - 106 PRBs, one DMRS symbol, pilots 8192 (1 + 0.9 exp(-j 2 pi k 15 kHz 1 us)), no noise, three to five taps
     - bins of subband 1 as computed by hand, no fallback, every pivot of
       subband 1 above 20 times the threshold
   * - ``test_delay_spread_keeps_every_subband``
     - 106 PRBs, one DMRS symbol, exponential profiles of 100 ns, 300 ns and 1 us rms and two paths 1 us apart, 15 and 30 kHz, 20, 30 and 40 dB
     - no fallback
   * - ``test_wide_allocation_edges_keep_level``
     - 106 PRBs
     - every level within 5% of 1. Listed as an expected failure, the level
       at K - 1 is 0.946
   * - ``test_small_allocation_keeps_level``, ``test_short_last_subband_keeps_level``
     - 6 and 17 PRBs (two pilots in every or in the last subband)
     - every level within 10% of 1
   * - ``test_every_subband_size_keeps_level``
     - 2, 7, 10, 11, 22, 26, 33, 81, 83 and 99 PRBs
     - every level within 5% of 1
   * - ``test_one_prb_edges_not_halved``
     - 1 PRB
     - every level within 10% of 1
   * - ``test_rank_one_bins``
     - one tone in subbands of 2, 3, 8 and 15 pilots
     - tone response within 0.06 of 1 up to the last edge set, 0.2 there
   * - ``test_rank_one_bins_long_subband``
     - one tone in subbands of 16 and 20 pilots
     - tone response within 0.06 + 1/n of 1 up to the last edge set,
       0.2 + 1.5/n there
   * - ``test_saturated_bins``, ``test_empty_subband_gives_interpolation``
     - bins at the rails, empty bins
     - the rules of Channel estimator specification, Solve
   * - ``test_clean_channel_at_every_pilot_level``
     - one noise-free path, 83 PRBs at pilot amplitudes of 12,000 to 32,767,
       and 106, 50 and 40 PRBs with one to three DMRS symbols where r(0), or
       r(0) and r(1), reach the rail
     - NMSE over every data resource element at most -30 dB

Subbands of 16 pilots and more take q(0) without the gain, so a 106-PRB
allocation gives the same taps as before the gain was introduced.
Gains in dB at 106 PRBs and three DMRS symbols, as printed by
``python3 -m pytest -s tests/model/test_accuracy.py``:

.. list-table::
   :header-rows: 1

   * - channel, SNR
     - even
     - odd
   * - flat, 10 dB
     - 4.75
     - 4.68
   * - flat, 20 dB
     - 4.12
     - 4.01
   * - flat, 30 dB
     - 3.32
     - 1.30
   * - four paths, 10 dB
     - 4.94
     - 4.88
   * - four paths, 20 dB
     - 4.49
     - 4.10
   * - four paths, 30 dB
     - 3.84
     - 1.58

The lowest levels are 0.981 for 6 PRBs, 0.982 at the upper edge of 17 PRBs
and 0.946 at the upper edge of 106 PRBs.
The comparison with the other rules that were considered, and the losses
that remain at low SNR and in subbands of 5 to 15 pilots, are in the design
review (rows A1 and E1 to E3).

The gains are measured at an rms pilot level of a quarter of full scale
(-12 dBFS).
They hold from about -35 dBFS up to the level at which a subband's r(0)
reaches the rail.
The lower end is set by the floor of the lag products, which are shifted
right by 12 bits before they are accumulated, so the part of each product
that is lost grows as the level falls.
On a noise-free four-path channel at 106 PRBs the estimates keep an NMSE
(error over the data symbols, relative to the channel's power) of -37 dB
down to -35 dBFS, and it lies between -38 and -22 dB at -40 dBFS and between
-36 and -16 dB at -45 dBFS over seeds 0 to 15.
The gains of the table stay within 0.25 dB of their values down to
-35 dBFS, while at -40 dBFS the four-path channel at 30 dB loses them all
(-4.5 dB).
At the upper end, r(0) of a subband of w pilots and N DMRS symbols sums
N w products abs(h)^2 >> 12, so it reaches 4194303 at abs(h) of about
sqrt(4194303 x 4096 / (N w)), which is 16,900 or -5.7 dBFS at 106 PRBs
(w = 20) and three DMRS symbols.
A frequency-selective channel brings its strongest subbands there first, on
the four-path channel from about -10 dBFS rms.
Above that level a subband's taps are the interpolation taps (Channel
estimator specification, Solve), which follow a clean channel but give no
noise reduction.

Testbench
---------

The testbench ``chest_tb`` (``tb/chest_tb.sv``) instantiates ``chest`` as
``dut`` and checks it at its ports alone, against the files of one case.
It takes the ``clk`` period from ``+period_ns`` and drives ``axil_clk`` at
twice that period, rising with every second rising edge of ``clk``.
The first rising edge of ``clk`` comes one period after time 0.
At every rising edge of ``clk`` the testbench first reads the outputs, which
still hold their values of the cycle that ends there, and then sets the
inputs for the next cycle with nonblocking assignments, so they change just
after the edge.
Every input is driven from time 0, and the scan inputs are held at 0.

Each run begins with both resets asserted from time 0 for exactly 8 ``clk``
cycles, released so that cycle 0 starts an ``axil_clk`` cycle.
Descriptors and pilots are then offered by the offering rules, and an
AXI4-Lite write and read are offered in cycle 0.
A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and its first error.
It stops after ten errors.
Its watchdog ends it when the case has not left 6,000 cycles after its last
expected estimate, or after twice the case length plus 6,000 cycles in the
runs that replay the case.

Checks
~~~~~~

These checks apply in every run.

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - estimates
     - ``est_valid`` of every lane against ``sched.hex`` in every cycle, and
       ``est_data`` against ``est0.hex`` to ``est7.hex`` in order
   * - estimates
     - ``est_valid`` stays high for the whole estimate count of a beam-layer,
       and ``est_data`` of a lane is unchanged while its ``est_valid`` is low
   * - descriptors and pilots
     - a descriptor is taken only when every pilot of the previous one has
       been taken, and ``pil_ready`` is low whenever no pilot is owed
   * - AXI4-Lite handshakes
     - address and data are taken in the same cycle, ``awready`` equals
       ``wready``, no write is taken while a write response waits for
       ``bready`` and no read while read data waits for ``rready``
   * - AXI4-Lite responses
     - ``bvalid``, ``rvalid`` and ``rdata`` hold until taken, every response
       is OKAY, and none comes without an access
   * - read data
     - ``ID``, ``SOLVER_CFG`` and ``SCRATCH`` against a model of the slave
       that applies byte strobes and orders a read ahead of a write taken in
       the same cycle, 0 at unmapped addresses, and ``DSC_COUNT`` equal to a
       count that the core held between the read's acceptance and its data
   * - ``SOLVE_MAX`` during traffic
     - read every 64 cycles from the reset's release to the last estimate in
       the traffic runs, ``reset_core`` and ``reset_both``. A read never
       exceeds line 12 of ``meta.hex``, never falls below the read before it
       unless a clear or a core reset came between, and is 0 until the first
       descriptor after a core reset is taken
   * - status after the case
     - ``STATUS`` bits 16:0 read 0x0FF00, ``DSC_COUNT`` and every
       ``DONE_COUNT[l]`` match the descriptors, and ``SOLVE_MAX`` matches
       line 12 of ``meta.hex``
   * - case files
     - pilot and estimate counts derived from the descriptors agree with
       ``meta.hex`` and ``sched.hex``

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - plusargs
     - case
     - adds
   * - ``+test=workload3``
     - ``workload3``
     - prints ``FIGURE beam_layer_cycles`` and ``FIGURE solve_cycles``
   * - ``+test=workload1``
     - ``workload1``
     - the same
   * - ``+test=mixed``
     - ``mixed``
     - ``SAT_FLAGS`` is not 0 after the case
   * - ``+test=reset_core +verilator+rand+reset+2 +verilator+seed+11``
     - ``small``
     - two ``rst_n`` pulses in mid-traffic
   * - ``+test=reset_axil +verilator+rand+reset+2 +verilator+seed+12``
     - ``small``
     - three ``axil_rst_n`` pulses, two of them in mid-traffic
   * - ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+13``
     - ``small``
     - two pulses of both resets in mid-traffic
   * - ``+test=axil``
     - ``small``
     - register accesses

``beam_layer_cycles`` is measured on ``est_valid``.
The first estimate of each beam-layer is found by counting each lane's
estimates against the estimate counts of its descriptors in strict rotation.
The figure is the longest interval between the first estimates of
consecutive beam-layers of one lane, from the second beam-layer on.
``solve_cycles`` is ``SOLVE_MAX`` read at the end.
The reads during traffic hold ``SOLVE_MAX`` to its order, not to exact
values, since the case files give only the worst solve.
A value that grows wrongly but stays within line 12 of ``meta.hex`` passes.
The one exact value is 0, from a core reset until the first descriptor
after it is taken, because no solve can end before then.
In the traffic runs the reads are at most 64 cycles apart, so that no
80-cycle solve slot passes unread.
A workload run fails when a figure differs from lines 11 and 12 of
``meta.hex``, when ``beam_layer_cycles`` is 0 or exceeds the cycles that a
lane may take per beam-layer, or when ``solve_cycles`` exceeds the cycles
of one subband (both limits in Channel estimator specification,
Throughput).

In ``reset_core`` and ``reset_both`` each ``rst_n`` pulse opens a new epoch,
in which the order check starts again, and a read taken while ``rst_n`` is
asserted is not checked.
No read is offered from the arming of a pulse until the accesses of the
first cycle after the reset are queued, so those runs leave gaps of more
than 80 cycles around each pulse and are not held to the solve slots.
Each of them prints, for every ``rst_n`` pulse, the number of reads checked
before and after it, with the last value before and the first after, and
fails when either side has none.
In both runs the last read before each pulse gives 78 and the first read
after it gives 0, so the epoch is needed for the run to pass, and a
``SOLVE_MAX`` that ``rst_n`` does not clear fails on the read of 0.
These reads do not cover a clear during traffic, or a ``SOLVE_MAX`` kept
across an ``axil_rst_n`` pulse, since ``reset_axil`` makes no such reads.
A beam-layer of fewer than three subbands has no middle subband, so case
``small`` cannot show a register that keeps the last solve.

Reset runs
~~~~~~~~~~

The reset runs start from a random state.
A run fails if every output is 0 before the first reset, which shows that
the random start took effect.
Every pulse lasts exactly the minimum length of its reset (Interface,
Resets), which is the same time for both resets.

Background AXI4-Lite traffic runs through each reset run.
It repeats writes of ``SOLVER_CFG`` (at its reset value) and ``SCRATCH``
together with reads of ``DSC_COUNT``, ``SOLVER_CFG``, ``SCRATCH`` and
``STATUS``.
A pulse in mid-traffic is armed at a point of the case, and is asserted
after the next ``SOLVER_CFG`` write that is taken while a read of
``DSC_COUNT`` is in flight.
It is asserted either in the ``clk`` cycle in which the written value leaves
the register (the first of its ``axil_clk`` cycle) or in the next one (the
second).
Each of the three runs asserts its reset in both cycles.

With a pulse asserted in cycle a and released after cycle a + 7, the
following must hold.
The rows are bounds that the design meets with a cycle or more to spare.
The synchronizer clears both its stages as soon as the reset asserts, so
``pil_ready`` and ``dsc_ready`` are low from cycle a + 1 and ``est_valid``
from a + 2 (Channel estimator specification, Cycle timing), and the
AXI4-Lite readies and responses from the first and the second ``axil_clk``
cycle after the first edge that samples ``axil_rst_n`` low.

.. list-table::
   :header-rows: 1

   * - from
     - until
     - must hold
   * - cycle a + 3
     - cycle a + 8
     - ``pil_ready`` and ``dsc_ready`` low
   * - cycle a + 5
     - cycle a + 8
     - ``est_valid`` low
   * - cycle 0 after the reset
     - cycle 31
     - ``dsc_ready`` low
   * - cycle a + 3
     - the next descriptor
     - ``pil_ready`` low
   * - the second ``axil_clk`` cycle after the first edge that samples ``axil_rst_n`` low
     - the first ``axil_clk`` cycle that samples it high
     - ``awready``, ``wready`` and ``arready`` low
   * - the third such cycle
     - the same
     - ``bvalid`` and ``rvalid`` low

While a reset is asserted the testbench keeps ``dsc_valid``, ``pil_valid``,
``awvalid``, ``wvalid`` and ``arvalid`` of its domain high.
The descriptor offer runs on into the first cycle after the reset, and the
register model is reset with the slave.

``reset_core`` and ``reset_both`` arm each pulse when the first estimate of
the case leaves, and replay case ``small`` from its start after each pulse.
The first pulse is asserted in the first ``clk`` cycle of an ``axil_clk``
cycle and so ends in a cycle that cannot be cycle 0.
The replay after it is compared in data and order, not by cycle.
The second is asserted in the second ``clk`` cycle, and the replay after it
is compared cycle by cycle from the new cycle 0 to the end of the case.
After ``rst_n`` alone the background traffic pauses until a write of
``SCRATCH`` and a read of ``DSC_COUNT`` (expected 0) are offered in the first
``axil_clk`` cycle after the reset.

``reset_axil`` compares the whole case cycle by cycle, so the core must not
notice the pulses.
Its first pulse comes before the first solve, while ``SOLVER_CFG`` holds
0x75 instead of the model's 0x86, so the cycle-exact compare also shows that
the core solves with the reset value.
The next two pulses are armed after a quarter and half of the estimates, and
are asserted in the first and second ``clk`` cycle.
After every ``axil_rst_n`` pulse a read of ``SOLVER_CFG`` and a write of
``SCRATCH`` with only byte 0 strobed are offered in the first ``axil_clk``
cycle after the reset, and a later read of ``SCRATCH`` shows the other
bytes at their reset value.

The lane's latency assertion in the rotation stage checks that
``est_valid`` is high 12 cycles after every ``sub_start``.
A core reset clears the output path and holds ``est_valid`` low, so an
attempt is checked only when ``rst_n`` is high in all 13 samples from the
``sub_start`` to the estimate, and a reset anywhere in them drops it.
The second check, that every rise of ``est_valid`` has its ``sub_start`` 12
cycles before, keeps its attempts across a reset, because a reset never
raises ``est_valid``.
The reset runs therefore pass wherever their pulses fall.
On a scratch copy of the testbench that delays the arming of either pulse,
``reset_core`` and ``reset_both`` passed with first pulses at edges 590 to
670 and second pulses at edges 1181 to 1261, where the earlier form failed
at edges 598, 630, 670, 1191, 1221 and 1261.

The unit testbench ``chest_lane_latency_tb`` drives the lane's output path
(pilot buffer, tap store, both interpolators and the rotation) from a random
start.
It asserts an 8-cycle ``rst_n`` pulse in each cycle from 0 to 12 after the
first and after the second ``sub_start`` of a one-PRB beam-layer, 26 pulses
in all, and then runs a whole beam-layer to its 132 estimates.
The earlier form of the assertion failed 14 times over the 26 pulses in the
four-state simulator.
From a random start in the two-state build it failed 4 cycles after the
first reset, on a ``sub_start`` sampled before the reset had acted.
With ``+late`` the testbench delays the time weighting's output by one
cycle, and ``check-unit-latency-case`` passes only when the latency
assertion fires on it, which it does 12 cycles after the first
``sub_start``.
CI runs the testbench as ``unit-chest_lane_latency`` and the case as
``unit-latency-case``.
With the new assertion the sign-off bench check of the lane passed all seven
runs.

Register run
~~~~~~~~~~~~

``axil`` runs case ``small`` cycle by cycle while it accesses the
registers, and touches ``SOLVER_CFG`` and ``CLEAR`` only after the case has
left.
It reads the reset values, reads ``ID`` and ``SCRATCH`` at byte addresses
with the two low bits set, reads unmapped addresses, writes every read-only
register and unmapped addresses and reads the registers back, and writes
``SCRATCH`` with several strobe patterns.
A write and a read of ``SCRATCH`` are offered at several offsets until the
slave takes them in the same cycle, and the run fails if it never does.
The address and data channels are also offered two and three cycles apart.
``bready`` and ``rready`` are held low for up to four cycles while the next
access is already offered.
After the case, ``CLEAR`` is written with 0 and 0xFFFFFFFE, which must
change nothing, and then with 1 under a byte strobe of byte 1 alone, which
must zero ``SOLVE_MAX``, ``SAT_FLAGS``, ``DSC_COUNT`` and ``DONE_COUNT``.
``SOLVER_CFG`` is finally written with all strobes, with bytes 1 to 3 alone
and with byte 0 alone, and restored to 0x86.

Lane level
~~~~~~~~~~

The lane is signed off with this testbench where it stands, in the top
(``"instance": "dut.u_lane0"`` in its design file), and all eight copies
are tested by the same runs.
No separate lane testbench or lane vectors are kept.
The cost is in the gate-level runs at the lane level, which replace every
copy by the lane netlist and so simulate all eight lane netlists inside the
top RTL.

Mutants
~~~~~~~

Sign-off draws mutants from the RTL of the top and of the lane and
simulates every run on each of them.
A survivor is answered with a test that fails on it, or with the reason
why no input that this specification allows can show it.
The survivors of the current draws and of earlier ones, with their answers,
are listed below.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - answer
   * - top
     - ``chest_solver_recip``, with bit 3 of the leading-one search stuck at
       1 at pivot bit 12, which changes every pivot below 2^8
     - caught by ``mixed`` (faded subband of the 26-PRB beam-layer)
   * - top
     - ``chest_lane_intake`` of lane 0, with ``active`` cleared at the last
       index of the last symbol without a pilot taken
     - caught by ``mixed`` (pauses of the 17-PRB beam-layer on lane 0)
   * - top
     - ``chest_lane_phase_sum`` of lane 2, where the clear no longer blocks
       an add to the real part of the sum of symbol 2 in the same cycle
     - no test possible
   * - top
     - ``chest_phase_fit``, with ``present[0]`` set in every cycle without
       a grant
     - no test possible
   * - top
     - ``chest_lane_time_interp`` of lane 0, with ``alpha_valid`` not reset
     - no test possible
   * - top
     - ``chest_solver``, with the compare that keeps the longest solve in
       ``SOLVE_MAX`` stuck at 1
     - caught by ``workload3``, ``workload1`` and ``mixed`` (``SOLVE_MAX``
       during traffic: 76 read after 78 once a middle subband follows an
       edge subband) and by the solver unit test
   * - lane
     - ``chest_lane_time_interp``, with ``v_valid`` not reset
     - no test possible
   * - lane
     - ``chest_lane_freq_interp``, with ``sum_fir`` not reset
     - no test possible
   * - lane
     - ``chest_regfile_32x46`` of covariance bank 0, with its write clock
       inverted
     - no test possible
   * - lane
     - ``chest_lane_intake``, with ``last_index`` loaded in every cycle
       instead of at ``in_start``
     - no test possible

**Small pivots.**
With the reset ``SOLVER_CFG`` the threshold n(0) >>> 8 is at least 128.
The loaded matrix of a biased autocorrelation keeps its pivots above about
n(0) / 64, apart from saturation and the rounding of the lag products, so a
kept pivot in [128, 255] needs a matrix far from positive semidefinite.
Weak pilots give one, because the floor of each product is then a large
part of it.
Subband 12 of the 26-PRB beam-layer in ``mixed`` holds weak pilots of about
60 LSB whose rounded lags are (8, 0), (-3, -1) and (-4, -4).
Its pivots are 33,280, 28,239 and 137 against a threshold of 128, and the
solver keeps the subband.
The generator checks that such a pivot is present.
The other subbands of the cases give pivots from 367 to above 2^16.

**End of intake.**
The intake stands at the last index of the last symbol while it waits for
the final pilot.
A 3-cycle pause before that pilot on lane 0 makes the mutant end the intake
early, so the pilot is lost and the lane stops.

**Symbol sum clear.**
The clear is the lane's ``in_start``, two cycles after its descriptor is
taken at the port, and an LS estimate comes three cycles after its pilot.
The pilots of the new beam-layer follow its descriptor.
The lane's earlier pilots belong to its previous beam-layer, at least seven
beam-layers (49 cycles) back in the strict rotation, or were cut off by a
reset, after which no descriptor is taken before cycle 40.
No LS estimate therefore meets the clear.
Sums that are never cleared would fail ``mixed`` and both workload runs.
In the model they change 1,859 of the 5,148 estimates of lane 2's second
beam-layer in ``mixed`` and 13,991 of 13,992 in ``workload3``.

**Symbol 0 present.**
The phase fit loads the presence flags with every grant and reads them only
during the fit that follows.
Bit 0 of a lane's ``fit_present`` is 1 for every beam-layer, because
``dmrs_count`` of 0 is taken as 1 and the base revision ignores the dwell
bits, so the register holds 1 in both versions.
The dwell mask of the ECO revision can clear it, and the ECO's tests must
then cover a beam-layer whose symbol 0 is masked.

**Valids without reset.**
``alpha_valid``, ``v_valid`` and ``sum_fir`` each copy a stage valid that
the same reset clears (``scale_valid``, ``mix_valid`` and
``product_fir``).
Without its reset a copy differs only in the first reset cycle.
Its readers are the next stage valid (``mix_valid`` and ``turn_valid``),
which is in reset then, and for ``sum_fir`` also the clock enables of the
FIR registers, which every subcarrier writes before it reads them.
From the second reset cycle on every register with a reset agrees, and the
lanes see ``rst_n`` for at least its minimum length of 8 cycles.
Only a one-cycle reset at a lane's own pin could show these mutants, and
the top never drives one.

**Bank write clock.**
With the inverted clock a bank write takes place on the falling edge in the
middle of its cycle instead of the rising edge at its end, with the same
address, data and enable, because these change only after rising edges.
Only a read of the same word sampled at that rising edge could see the
difference.
The macro returns unknown data for it, and the lane never issues it,
because it forwards its last sum instead (Channel estimator
specification, Covariance).

**Last index.**
``last_index`` is computed from the lane's descriptor register, which loads
only with the lane's own descriptor strobe, and that strobe becomes
``in_start`` in the next cycle.
Loaded in every cycle, ``last_index`` therefore takes the value it takes at
``in_start``, for every input.

Run time
~~~~~~~~

The runs were measured on the RTL with the simulator options of sign-off.
Together they take about 20 s of processor time, within the 40 s that
sign-off aims at, and the two workload runs take two thirds of it.
The testbench itself takes under 2% of each run.
The times below predate the reads of ``SOLVE_MAX`` during traffic, which
leave every run's cycle count unchanged; the sign-off's bench check took
35 s of wall time with them (a ``--only bench`` run of the top).

.. list-table::
   :header-rows: 1

   * - run
     - simulated cycles
     - processor time
     - figures
   * - ``workload3``
     - 77,567
     - 7.0 s
     - ``beam_layer_cycles`` 20480, ``solve_cycles`` 78
   * - ``workload1``
     - 78,839
     - 6.8 s
     - ``beam_layer_cycles`` 20480, ``solve_cycles`` 78
   * - ``mixed``
     - 45,525
     - 3.7 s
     -
   * - ``reset_core``
     - 8,751
     - 0.7 s
     -
   * - ``reset_axil``
     - 7,577
     - 0.6 s
     -
   * - ``reset_both``
     - 8,743
     - 0.6 s
     -
   * - ``axil``
     - 7,793
     - 0.6 s
     -

Checks of the layout
--------------------

Beside the sign-off command, ``make signoff`` runs the project's own checks
of what the command does not judge, each with a case target that must see
it fail on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - what it reads
     - bad input it must refuse
   * - scan shift of every chain (``scan-sim-lane``, ``scan-sim-top``)
     - the routed netlists, four-state for the lane, compiled two-state for
       the top with all eight lane netlists
     - one flip-flop bypassed in lane chain 2 and in top chain 5
   * - four-state reset simulation (``xprop-sim``)
     - the RTL from an unknown state, each reset at its minimum length
     - ``pil_ready`` without its reset
   * - flat timing (``flat-timing``)
     - both routed netlists, each lane copy with its own parasitics, SS and
       FF, ``func`` and ``shift``
     - a shorter clock, and a lane copy without parasitics
   * - equivalence of the routed top with the RTL (``equiv-top``)
     - the routed netlist, lanes compared at their pins
     - the same netlist with the lanes' scan inputs left on the chains,
       which it found not equivalent at ``u_lane0.scan_in[1]`` (run once,
       not a case target)
   * - lane utilization, SLVT share, clock arrivals, drop split
       (``checks-own``)
     - the routed layouts and both levels' sign-off reports
     - a lane without buffers, a lane all SLVT, a delayed clock pin, top
       reports over their share or unreadable
