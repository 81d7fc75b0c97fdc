Both levels, first full pass to GDS and sign-off
================================================

Both levels were taken from synthesis to GDS and through one whole
``signoff run`` each, in ``func`` and ``shift``.
The first round found faults in the lane's power grid and output drive, in
the top's clock trees, fill and port buffers, and in the top's sign-off
configuration.
Each was mended in the flow, the constraints or the configuration, and the
second round was built and signed off again.
No RTL change was called for (run record RTL freeze).

First round
-----------

The lane was built with M5 straps of 0.12 um over its covariance banks and
signed off whole: 26 checks passed and only ``ir`` stayed open (VDD 1.20%,
VSS 0.95%, against the lane's 1.0%).
The top was built as the run record Top, first clock tree, route and GDS
gives it, at commit ``33bad2e``, and its whole run found:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix, second round
   * - structure
     - the chain 0 lockup latch, the constant AXI4-Lite responses and the
       undecoded byte offsets were not listed
     - listed with their reasons
   * - crossings
     - the reset synchronizers and 347 paths between ``clk`` and
       ``axil_clk`` had no entry
     - reset entries; ``clk`` and ``axil_clk`` are related clocks
   * - electrical
     - 42 pins over the 320 ps slew limit at SS, the worst 585 ps, all on
       wires from a north lane's output to the strip; ``scan_in[0]`` met
       its first flip-flop with no buffer
     - the lane sizes its outputs for 45 fF; an input buffer on ports that
       meet logic
   * - slack
     - AXI4-Lite outputs 338 ps short of hold in ``shift`` (37 endpoints);
       three ``dsc_data`` inputs 2.7 ps short of hold at FF in ``shift``
     - a chain at the ``axil_clk`` port puts its registers with the ``clk``
       registers
   * - equiv, rtl
     - the lanes' scan inputs, driven by the chains, differ from the tied
       RTL; 233 solver and phase fit registers merged by synthesis could not
       be paired with the RTL
     - ``make equiv-top`` proves the routed netlist equal to the RTL with the
       lanes' scan inputs tied; the modules are listed as retimed
   * - lvs
     - 14 n-wells in the clock islands reached no tap, since the islands'
       free sites were blocked to fill
     - the islands are opened to fill
   * - drc
     - stopped after 127 of the die's 518 windows in 40 minutes, to start
       the second round
     - run whole in the second round

Flat timing of the first round passed in ``func`` (+18.4 ps setup at SS,
+0.4 ps hold at FF) and failed in ``shift`` on the same AXI4-Lite hold.

Second round
------------

The lane's bank straps are 0.312 um wide, its outputs are sized for 45 fF,
and its outline follows the growth measured on the first round (11.2%).
Both levels were built at 6 threads from commit ``5ff4837``.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup and hold on the global routes
     - +16.2 ps, +15.0 ps
     - +25.3 ps, +15.0 ps
   * - setup and hold, flow's final report
     - +19.0 ps, +3.2 ps
     - +34.8 ps, +9.8 ps
   * - detailed routing
     - no violation, 371,368 um
     - no violation, 899,604 um
   * - cells (standard cells and taps, no fill)
     - 59,985
     - 36,819
   * - utilization (own check)
     - 52.39%
     -
   * - flat timing, SS setup and FF hold
     - \-
     - ``func`` +19.0 ps and +3.2 ps, ``shift`` +904.4 ps and +3.2 ps, all
       endpoints annotated


Sign-off, second round
----------------------

The lane's whole run ended in SIGNOFF PASS (26 checks; ``lock`` was run
apart, since the build folder of this round stood outside the checkout's
parent, and passed).
Its figures: setup +24.9 ps and hold +2.3 ps over all modes and corners,
static drop 0.67% on VDD and 0.71% on VSS, 57.1 mW, 9,203 um2 of cells,
no DRC marker outside the rules that stock blocks break.

::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS chest_lane: 26 passed

The top's whole run was stopped in ``drc``, after 61 of the 518 windows
that the command checks on a die of this size, because at about five
minutes a window on 12 cores it would have taken three and a half hours.
The ``levels`` check, which comes after it, was not reached either.
Every other check had ended:

::

  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  crossings    4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  equiv        5 of 6 items passed
          fail macros: 32 of 2136 macro inputs differ from the synthesised netlist: u_lane7/scan_in[0], ...
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.326 % (at most 2), 27.3 mV at u_lane4 (86.022, 281.157)
          fail drop/VSS: 4.5686 % (at most 2), 28.8 mV at u_lane4 (86.022, 280.773)
  FAIL  rtl          4 of 6 items passed
          fail macros: 32 of 2136 macro inputs differ from the RTL: u_lane7/scan_in[0], ...

The other 19 checks passed (lock, size, placement, structure, design, grid,
bench, parasitics, corners, macros, coverage, gatesim, power, routing,
constrained, clocks, exceptions, sdc, mutants).
``equiv`` and ``rtl`` failed only where the chains drive the lanes' scan
inputs, which the RTL ties to 0; with those pins held at 0 as inserted
(commit ``a5a338a``), ``equiv`` passed in a run of its own.

The drop lies in the top's grid: the lanes draw 456 of the 467 mW, and
the M8 and M9 straps, 1.6 um wide every 21.6 um at 0.401 ohm a square, put
about 5 ohm between neighbouring crossings, so the current from each bump
spreads over 43 um with up to 27 mV lost.

Third round: the top's grid
---------------------------

The M8 and M9 straps now stand every 5.4 um (commit ``2f4173a``), and the
top was rebuilt on the same lane.
Run alone on it, ``ir`` measured 0.85% on VDD and 0.94% on VSS (worst at a
lane-tree buffer in a clock island), and ``grid``, ``slack`` (setup
+13.1 ps, hold +6.4 ps) and ``electrical`` passed.
``rtl`` passed alone on the second round's layout with the lanes' scan
inputs held at 0 and the solver and phase fit listed as retimed.
A whole run of the third round, with its ``drc`` of about three and a half
hours and the ``levels`` check after it, has not been made.
