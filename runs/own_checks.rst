Scan shift and reset simulations
================================

Two checks of the project's own cover what sign-off does not: a shift of
every scan chain of the routed lane and top, and a four-state simulation of
the RTL in which no control output may be unknown once the resets have been
applied.
Both run in the simulator named in ``tools/`` and are grouped under
``make signoff-own``, outside CI.

Scan shift
----------

``make scan-sim-lane`` writes the netlist of the routed lane
(``6_final.odb``, set by ``SCAN_LANE_STAGE``) and builds cell models from the
slow-corner Liberty of the LVT, RVT and SLVT cells into the build folder.
The clock gates have a state table that the Liberty reader leaves out, so
their latch model is written by the same script.
``scripts/scan_sim.py`` then traces each chain in the netlist from
``scan_in[k]`` to ``scan_out[k]`` through buffers, inverters, lockup latches
and hardened lanes, and stops on a fork, a break, a loop or a wrong output
port.
It follows up to 200 buffers in a row, because hold repair on the routed top
put 37 behind the lockup latch of chain 0.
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
The run takes about 10 s.

``make scan-sim-case`` bypasses one flip-flop in the middle of lane chain 2
in a copy of the netlist.
The trace refuses the copy::

  chain 2: broken, net _003094_ after 1394 flops leads to \u_tap_store.g_set[57].taps[51]$_DFF_P_, \u_tap_store.g_set[40].taps[33]$_DFF_P_

and the testbench built for the good netlist fails on that chain alone::

  chain 2: length 2791, first known bit at cycle 2790, 1407 mismatches, FAIL

``make scan-sim-top`` writes the netlist of the routed top (``6_final.odb``,
set by ``SCAN_TOP_STAGE``) and reads the lane's netlist in each of the eight
lanes, so every lane copy is the real netlist.
The four-state run of the placed top had not ended after 30 minutes, so the
top is built by the simulator's compiler and run in two states
(``SIM_COMPILED_RUN``), with the same stimulus as the lane.
Every register and memory word starts from a random value there, and the
first L bits out of a chain of length L are its start state, which is not
compared.
From cycle L on the chain must give back every bit sent L cycles before.
The first 11,687 bits fill every chain, and the rest must follow them out,
so a chain one flip-flop short or long gives the stream back at the wrong
offset and fails.
On a failure the testbench tries every length within 64 of L in either
polarity and reports the one at which the output matches the stream.

.. list-table:: Routed top, ``6_final.odb``, with the routed lane
   :header-rows: 1

   * - chain
     - flip-flops traced
     - of the top
     - lockup latches
     - polarity
     - bits compared
     - result
   * - 0
     - 11,671
     - 508
     - 1
     - inverting
     - 11,687
     - pass
   * - 1 to 6, each
     - 11,671
     - 508
     - 0
     - inverting
     - 11,687
     - pass
   * - 7
     - 11,665
     - 502
     - 0
     - inverting
     - 11,693
     - pass

The chains hold all 93,362 scan flip-flops: 4,058 of the top and 11,163 in
each lane.
The netlists have 37,616 cells at the top and 57,619 in each lane, 498,568 in
all, without fill, decap and tap cells.
The run passed with the seed of the target (1) and with seeds 2 to 4.

.. list-table:: Shift of the top's chains
   :header-rows: 1

   * - simulation
     - database
     - cycles
     - time
     - result
   * - four states
     - ``3_place``
     - 23,358
     - stopped after 30 min
     - none
   * - four states
     - ``6_final``
     - 300 and 900
     - 33 s and 94 s, so about 39 min for 23,358
     - too short to judge
   * - two states, compiled
     - ``3_place``
     - 23,358
     - 16 s (build 15 s, run 1 s)
     - pass
   * - two states, compiled
     - ``6_final``
     - 23,358
     - 22 s (build 21 s, run 1.2 s)
     - pass

The four-state run spends 0.10 s a cycle on the routed top, and the compiled
one 50 us.
``make scan-sim-top`` takes 45 s with the lane's run and the netlist trace,
and needs 1.3 GB.

``make scan-sim-top-case`` bypasses one flip-flop in the middle of the top's
own segment of chain 5 in a copy of the top's netlist.
The trace refuses the copy::

  chain 5: broken, net _03386_ after 253 flops leads to \lane_sum[0]$_DFF_P_, \lane_sum[66]$_DFF_P_

and the compiled run of the good netlist's testbench fails on that chain
alone, one flip-flop and one inversion short::

  chain 5: length 11671, 5911 mismatches, shifts as 11670 flops non-inverting, FAIL

``make signoff-own`` runs both scan targets, both cases and the reset
simulation in 79 s.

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

The scan shift runs without delays on the routed netlists, so it shows the
order and polarity of the chains but not shift timing or hold, which
sign-off checks in the ``shift`` mode.
No capture cycle is simulated.
The top runs in two states, so it does not show that a chain's output stays
unknown until its first bit arrives.
A scan enable or clock gate enable that is driven from a register without
reset could pass there for some start states, where a four-state run would
show it unknown.
Only the lane's own chains are shifted in four states.
The reset simulation sends no pilots or descriptors, so it shows that the
control outputs leave the unknown state but not how they behave under
traffic across a reset, which the chip testbench covers.
It starts from an unknown state rather than a random one, and the unknown
data inputs are only applied while their valid is low.

Layout targets
==============

Four targets of the requirements are not measured by sign-off and are held
by checks of the project's own, with their targets in ``checks.mk``.
Each prints one line per figure with PASS or FAIL, and exits non-zero on a
miss or on an input that it cannot read.
Each has a case target that damages a copy of its input and must see the
check fail.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - case
   * - lane utilization 52% (51.0 to 53.0%)
     - ``make check-utilization-lane``
     - ``make check-utilization-case``
   * - SLVT at most 32% of cells, per level and overall
     - ``make check-slvt``
     - ``make check-slvt-case``
   * - lane clock pins within 10 ps, top registers at the lanes' insertion
       delay
     - ``make check-clock-lane``, ``make check-clock-top``
     - ``make check-clock-lane-case``, ``make check-clock-top-case``
   * - static drop per rail at most 1.0% in the lane, 2.0% at the top and
       3.0% together
     - ``make check-ir-split``
     - ``make check-ir-split-case``

``make checks-own`` runs those that need only the routed lane.
The others wait for the routed top and its sign-off run.

Utilization
-----------

``scripts/check_utilization.py`` reads the lane's ``6_final.def`` and the
cells' LEF sizes.
The cell area counts registers, logic, buffers, clock cells and taps.
Fill and decap cells are left out, because the fill step places the
platform's decap cells (35,886 in the routed lane) together with the
fillers.
The core is the span of the rows, which must equal ``CORE_AREA`` of the
floorplan, and the area of the seven macros is taken from it.

.. list-table:: Routed lane, ``6_final.def``
   :header-rows: 1

   * - group
     - cells
     - um2
   * - registers
     - 11,163
     - 4,077.3
   * - logic
     - 27,001
     - 3,805.0
   * - buffers and inverters
     - 18,561
     - 1,235.1
   * - clock buffers and gates
     - 887
     - 194.9
   * - taps
     - 3,624
     - 105.7
   * - counted
     - 61,236
     - 9,417.9
   * - fill and decap, left out
     - 66,449
     - 7,327.2

The core of 159.57 x 148.77 um (23,739.2 um2) less 5,924.4 um2 of macros
gives 52.87%, which passes.
``make check-utilization-case`` removes every buffer and inverter from a copy
of the DEF (``tests/cases/utilization/remove_buffers.awk``)::

  FAIL  utilization 45.12% (standard cells over core less macros, 51.0 to 53.0%)

Threshold mix
-------------

``scripts/check_vt_mix.py`` counts the standard cells of the lane's and the
top's DEF by their threshold suffix (``_L``, ``_R``, ``_SL``).
Fill, decap and tap cells are left out, because the platform places them in
one flavour and they carry no choice.
Macros and lanes are not cells.
The overall share counts the lane's cells once for every lane instance in
the top.
``make check-slvt`` reads the top's ``6_final.def``, which does not exist
yet, so it fails.
With ``TOP_VT_STAGE=3_place`` it read the placed top:

.. list-table::
   :header-rows: 1

   * - level
     - database
     - cells
     - LVT
     - RVT
     - SLVT
     - SLVT share
   * - lane
     - routed, ``6_final.def``
     - 57,612
     - 14,290
     - 36,642
     - 6,680
     - 11.59%
   * - top
     - placed, ``3_place.def``
     - 32,316
     - 8,119
     - 19,586
     - 4,611
     - 14.27%
   * - eight lanes and top
     -
     - 493,212
     - 122,439
     - 312,722
     - 58,051
     - 11.77%

The top's figure is provisional until its clock tree, repair and routing
are counted.
``make check-slvt-case`` turns every LVT cell of a copy of the lane's DEF
into its SLVT twin::

  FAIL  lane: SLVT 36.40% of 57612 cells (LVT 0, RVT 36642, SLVT 20970), at most 32%

Clock arrivals
--------------

``flow/scripts/clock_check.tcl`` runs in the place-and-route tool, one
corner a session.
It reads the layout, the SDC in ``func`` mode and the SPEF, propagates the
clocks and takes the late rising arrival at each register clock pin, with
the SDC's derates.
Port registers are the flip-flops of ``clk`` that a data port reaches or
that reach one, found by tracing fan-in and fan-out.
Scan and test ports are left out, and at the top also the asynchronous
resets.

Budgets, in the specification, allows 20 ps of skew between the two levels
on a path across a lane edge.
The check gives half of it to each level:

- In the lane, every port register must lie within 10 ps of the mean of the
  port registers, and that mean within 10 ps of the mean of all the lane's
  flip-flops. The mean of the port registers is the lane's insertion delay.
- At the top, the eight lane clock pins must lie within 10 ps of each other.
  Each top register that talks to a lane must lie within 10 ps of that
  lane's pin arrival plus the insertion delay, and the mean of all port
  registers (those of the lanes and of the chip's ports) within 10 ps of the
  mean pin arrival plus the insertion delay.

Memory clock pins are not counted as registers.
``make check-clock-top`` measures the insertion delay on the routed lane at
the same corner first.

.. list-table:: Routed lane, ``6_final.odb`` with ``6_final.spef``
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - flip-flops, mean arrival
     - 216.8 ps
     - 135.8 ps
   * - flip-flops, earliest and latest
     - 202.5 to 230.9 ps
     - 122.6 to 148.1 ps
   * - 381 port registers, mean arrival (insertion delay)
     - 213.4 ps
     - 134.9 ps
   * - port mean less flip-flop mean
     - -3.3 ps, pass
     - -1.0 ps, pass
   * - worst port register from the port mean
     - +8.4 ps, pass
     - +6.7 ps, pass

``make check-clock-top`` reads the top's ``6_final.odb`` and
``6_final.spef``, which do not exist yet, so it fails.
It was run on the top after its clock tree (``TOP_CLOCK_STAGE=4_cts``), with
wires estimated from placement:

.. list-table:: Top after the clock tree, ``4_cts.odb``, estimated wires
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - lane clock pins
     - 426.5 (``u_lane4``) to 438.4 ps (``u_lane7``), 11.9 ps, fail
     - 288.1 (``u_lane4``) to 320.3 ps (``u_lane7``), 32.3 ps, fail
   * - worst register at a lane, from pin plus insertion
     - -33.1 ps (lane 7), fail
     - -48.5 ps (lane 7), fail
   * - mean offset of the 1,722 port registers
     - -21.8 ps, fail
     - -24.1 ps, fail
   * - mean offset of all 3,982 registers
     - -22.3 ps
     - -24.6 ps

The top's registers are clocked about 22 ps before the lanes' registers, and
lane 7's pin spreads further from the others at the fast corner than at the
slow one.

``make check-clock-lane-case`` adds two ``BUFx2`` in front of the clock pin
of the ``est_valid`` register in a copy of the routed lane
(``tests/cases/clock/delay_clock_pin.tcl``)::

  FAIL  lane slow: port registers within 10 ps of their mean: worst +55.4 ps at est_valid$_DFF_P_/CLK

``make check-clock-top-case`` does the same at lane 3's clock pin of the top,
which must then be the latest lane pin.
On ``4_cts.odb`` it moved that pin from 430.0 to 594.3 ps and was refused::

  FAIL  top slow: 8 lane clock pins within 167.9 ps, u_lane4 426.5 ps to u_lane3 594.3 ps (at most 10)

IR drop split
-------------

``scripts/check_ir_split.py`` reads the static drop of each rail from the
lane's and the top's sign-off reports (the ``drop/VDD`` and ``drop/VSS``
items of the ``ir`` check, with ``ir_drop_pct`` as a cross-check).
It fails on a missing report, rail or figure.
``make check-ir-split`` fails at present, because the top has not been
through the ``ir`` check.
The lane's last full sign-off run gave 3.4248% on VDD and 3.7189% on VSS
against its 1.0%, so the split fails in the lane as well.
``make check-ir-split-case`` passes a pair of doctored reports within their
shares and refuses three tops:

.. list-table:: ``tests/cases/ir_split``
   :header-rows: 1

   * - top report
     - result
   * - ``top.json``, VDD 1.7310% and VSS 1.8865%
     - pass
   * - ``top_over.json``, VSS 2.2140%
     - ``FAIL  VSS top: 2.2140% (at most 2%)``
   * - ``top_no_vss.json``
     - ``no drop of VSS``
   * - ``top_unparsed.json``
     - ``no drop figure in drop/VSS``

Not yet run
-----------

The routed top has no ``6_final`` yet, so ``check-slvt``,
``check-clock-top``, ``check-clock-top-case`` and ``check-ir-split`` have not
passed on the design.
The top's clock figures above rest on estimated wires after the tree.
All four have run since on the routed top (Release 1.0 run).

Flat timing
===========

Sign-off times each level alone: the lane against its port budgets, and the
top against the lane's timing views.
``make flat-timing`` times the routed chip in one piece, with the top's
netlist and the lane's netlist in each of the eight copies, every copy
annotated with its own parasitics.
The lanes' clock trees then hang under the top's tree, the memories inside
the lanes are timed where they stand, and every path across a lane edge runs
through the real wires on both sides.
The script is ``flow/scripts/flat_timing.tcl``, run by the place and route
tool, and its targets stand in ``flat.mk``.

Inputs
------

.. list-table::
   :header-rows: 1

   * - input
     - source
     - target
   * - lane netlist
     - ``build/chest_lane/results/asap7/chest_lane/base/6_final.odb``,
       written without fill, tap and decap cells
     - ``flat-timing``
   * - top netlist
     - ``build/chest/results/asap7/chest/base/6_final.odb`` (the stage is
       ``FLAT_TOP_STAGE``), written the same way
     - ``flat-timing``
   * - lane SPEF, slow and fast
     - extracted from the lane's ``6_final.odb``
     - ``spef-lane``
   * - top SPEF, slow and fast
     - extracted from the top's ``6_final.odb``
     - ``spef-top``
   * - Liberty
     - the kit's SS or FF cells (LVT, RVT and SLVT) and the memories'
       typical views
     -
   * - constraints
     - ``constraints/chest.sdc`` in ``func`` and ``shift``
     -

``flow/scripts/extract_spef.tcl`` extracts as the flow's final report does:
``extract_parasitics`` with the platform's ``rcx_patterns.rules``, in a
session for each corner.
The rules hold one model, so the slow and fast files are the same and the
corners differ by their Liberty alone.

Each corner and mode runs in a session of its own, because delays of several
corners loaded together mix.
The session links ``chest`` with its hierarchy (37,608 cells of the top and
57,619 in each lane), reads the lane's SPEF for each copy with
``read_spef -path`` and the top's SPEF last, reads the constraints with the
clock tree taken as built and propagates the clocks.
Setup and hold are both timed at both corners.
A session takes about 30 s on 4 threads and 2.4 GB, and the four take two
minutes.

The port budgets count from the mean clock arrival at the registers, and the
helper that the constraints source takes every register it finds.
Sign-off of the top sees the lanes as macros and counts the top's own
registers only, so the script hides the lanes' registers from the helper
while the constraints are read.
With them the mean rose by about 20 ps, and ``est_data`` missed hold at the
fast corner by up to 12.6 ps on the ports alone.

A session fails on any of these:

- a negative setup or hold slack
- an unconstrained endpoint or another warning of ``check_setup``, except an
  input without a delay where an exception bounds every path from it
  (``rst_n`` and ``axil_rst_n``, by ``set_max_delay``), and an input port
  that drives nothing
- a lane copy or the top with a loaded driver that has no parasitics, or
  whose loads are not all joined to it
- a missing or empty input

Each session writes ``summary.txt`` with the figures below, and reports of
the worst paths, the paths across the lane edge, the memories, the clocks,
``check_setup`` and the annotation, under
``build/flat/timing/6_final/MODE_CORNER/``.

Results
-------

The run read the two routed databases named above.
The figures at the memories rest on their typical views with the 10%
derate, so they are estimates.

.. list-table:: Whole chip, slack in ps
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - failing endpoints
     - result
   * - ``func``
     - SS
     - +18.4
     - 0
     - +9.7
     - 0
     - 0
     - pass
   * - ``func``
     - FF
     - +236.6
     - 0
     - +0.4
     - 0
     - 0
     - pass
   * - ``shift``
     - SS
     - +901.4
     - 0
     - -389.9
     - -12,904.2
     - 37 (hold)
     - fail
   * - ``shift``
     - FF
     - +904.7
     - 0
     - -273.5
     - -9,581.0
     - 40 (hold)
     - fail

Every lane copy and the top were annotated, with no driver left unjoined.
No endpoint is unconstrained.
The four low address bits ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``
drive nothing, and ``check_setup`` lists them as endpoints once the top's
SPEF is read, so they are passed by name in the summary.

The worst setup path in ``func`` at SS lies inside a lane and equals the
lane's own figure.
A session of the lane alone, with the same netlist, SPEF and
``constraints/chest_lane.sdc``, gave +18.4 ps of setup at SS and +8.5 ps of
hold at FF, and the lanes inside the flat run give the same, since the
top's tree only feeds the common part of the lane's tree.
The tightest hold in ``func`` at FF is a port path, from ``dsc_data[5]`` to
``u_dispatch.nprb_q[5]``.

.. list-table:: Across the lane edge, ``func``, worst slack in ps
   :header-rows: 1

   * - check
     - corner
     - top to lane
     - lane to top
   * - setup
     - SS
     - +89.4
     - +72.0
   * - setup
     - FF
     - +410.3
     - +362.1
   * - hold
     - SS
     - +154.3
     - +74.9
   * - hold
     - FF
     - +68.5
     - +36.7

The worst setup path into a lane runs from ``u_dispatch.lane_dsc_data[4]``,
clocked at 584.6 ps, to ``u_lane7/dsc_data_q[4]``, clocked at 481.3 ps
(late and early derates included), so the early tree of lane 7 costs that
path 103 ps.
The worst hold path out of a lane at FF runs from
``u_lane1/u_covariance.cov_rd_data[17]``, clocked at 360.4 ps, to
``lane_cov[63]``, clocked at 386.2 ps.
At the memories the worst setup is +58.6 ps at SS, from the read data of a
covariance bank to its own write data (the accumulate loop, whose reserve
is 40 ps), and the worst hold +8.5 ps at FF, at the write data of a
pilot-buffer macro, both as in the lane alone.

.. list-table:: Late clock arrival at the register clock pins, ``func``, mean in ps
   :header-rows: 1

   * - registers
     - SS
     - FF
   * - top, ``clk``
     - 582.9
     - 381.9
   * - lanes, ``clk``, lowest lane mean (``u_lane7``)
     - 553.8
     - 381.3
   * - lanes, ``clk``, highest lane mean (``u_lane3``)
     - 615.4
     - 415.2
   * - top, ``axil_clk``
     - 90.0
     - 57.1

The lanes' own means spread over 62 ps at SS, and the top's ``clk``
registers sit within them.
The ``axil_clk`` registers are clocked about 490 ps before the ``clk``
registers at SS.
In ``func`` the transfers between the two clocks still meet, with +240.5 ps
of hold at SS and +44.2 ps at FF from ``axil_clk`` to ``clk`` and +77.3 ps
of setup at SS from ``clk`` to ``axil_clk``.

In ``shift`` one clock drives both clock ports, and the output budget counts
from the mean arrival of all the top's registers (573.2 ps at SS).
The AXI4-Lite outputs launched from the early ``axil_clk`` registers then
miss hold by up to 389.9 ps at SS and 273.5 ps at FF, on
``s_axil_rdata[31:0]``, ``s_axil_rvalid``, ``s_axil_bvalid`` and the three
readies.
At FF the early registers also pull the mean down by 6 ps, and three
``dsc_data`` paths to ``u_dispatch.nprb_q`` and ``u_dispatch.prb_left`` miss
hold by up to 4.8 ps.
Sign-off of the top counts from the same mean and should show the same
misses, which need an ``axil_clk`` tree at the ``clk`` insertion delay or
another budget for these ports in ``shift``.

Cases
-----

``make flat-timing-case`` runs the script on three bad inputs and expects
each to fail with its own line:

.. list-table::
   :header-rows: 1

   * - case
     - line in the summary
   * - ``tests/cases/flat_timing/short_clock.sed`` applied to a copy of
       ``constraints/chest.sdc``, with ``clk`` at 800 ps and ``axil_clk`` at
       1,600 ps, ``func`` at SS
     - ``FAIL setup: negative slack at slow in func, worst -90.6 ps over 8463 endpoints``
   * - no SPEF read for ``u_lane7`` (``FLAT_LANE_COPIES``), ``func`` at FF
     - ``FAIL u_lane7: not annotated, 62768 loaded drivers without parasitics and 161 with part of them``
   * - a lane SPEF that does not exist, ``shift`` at SS
     - ``FAIL missing input: .../case/absent.spef``

The first figure is the SS setup slack of +18.4 ps less the 109 ps cut from
the period.

Placed top
----------

``make flat-timing FLAT_TOP_STAGE=3_place`` reads the placed top without a
SPEF, which the script accepts only for a placement stage, and every summary
then says that the top's wires are not annotated.
The placed top has no clock tree, so its figures show only that the inputs
fit together.
The default target never does this.

Not covered
-----------

Couplings are taken as grounded capacitance, so crosstalk is not timed.
Each level is extracted alone, so the top's M7 wires over a lane and the
lane's wires under them do not see each other.
The kit's rules have one model, so no corner has its own RC.
The memories have typical views only.
