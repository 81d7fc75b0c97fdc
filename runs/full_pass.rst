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
The whole run of the third round (built at 6 threads from commit
``2f4173a``; the checkout stood at ``814b581``, which changed only
documents) took 77 minutes on 12 cores, ``drc`` 45 of them, and ended in
SIGNOFF FAIL with 27 checks passed:

::

  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  drc          3 of 4 items passed, 4600 s
          fail rule/M4.W.3: 628 of 'M4 vertical width may not be an even integer multiple
          of its minimum width' at (203.40, 241.27) in chest, ... stock blocks have none
          note: the deck ran on 518 of the die's 2590 windows; --seed draws others
  FAIL  levels       0 of 1 items passed
          fail chest_lane: no run of its own has judged this GDS
  SIGNOFF FAIL chest (not signed off): 27 passed; failed: drc, levels

Every M4.W.3 marker lies inside a lane, over the covariance banks: the vias
from the banks' M5 straps to the register files' M4 supply bars take the
bars' height of 0.096 um, an even multiple of the 0.024 um minimum, and
the register files' own layouts are empty, so nothing else covers the bar.
The lane's own run had drawn none of these windows. ``levels`` failed
because the lane's passing run had been made in the second round's build
folder, not on the GDS of this one. Figures of this run: setup +13.1 ps,
hold +6.4 ps, 10.4 mW in the top's own cells.

The own clock check on this layout found the lane clock pins 57.1 ps apart
at SS and 31.4 ps at FF, and the top's registers on average 23 ps (SS) and
35 ps (FF) before the lanes' mean pin arrival plus their insertion delay,
once that delay was measured without the lane's clock port driver (the check
had added 22 ps for it; figures from the balance stage's first
measurement, fourth round).

Fourth round: clock balance and the banks' vias
-----------------------------------------------

The lane's grid gives the banks' M4 supply vias an odd height (commit
``8311098``), and a clock balance stage between detailed routing and fill
evens out the routed top tree (commit ``0417a5a``,
``flow/scripts/top_clock_balance.tcl``).
Both levels were built at 6 threads from commit ``0417a5a``; the balance
script then had only its header comment changed in the checkout.
The top's placement, tree and routing are those of the third round; the
stage added 7 buffers and moved 13 clock buffers to slower threshold
voltages, and detailed routing stayed free of violations.

Whole sign-off runs, one at a time, 12 cores:

::

  lane: SIGNOFF PASS chest_lane: 27 passed (35 minutes)
        setup +24.9 ps, hold +2.3 ps, 57.1 mW, drop within the lane's 1.0%
  top:  PASS  slack        42 of 42 items passed
        PASS  drc          3 of 3 items passed, 4462 s
        PASS  levels       1 of 1 items passed
        FAIL  ir           0 of 2 items passed
                fail drop/VDD: 2.5202 % (at most 2), 15.9 mV at u_lane4 (86.022, 281.157)
                fail drop/VSS: 2.357 % (at most 2), 14.8 mV at u_lane4 (86.022, 280.773)
        SIGNOFF FAIL chest (not signed off): 28 passed; failed: ir

Top figures: setup +22.7 ps, hold +10.0 ps, 467.4 mW with the lanes.
With ``levels`` passing, the lanes' power from their own run is counted in
the top's drop analysis, which the third round's ``ir`` run alone had not
done (0.85%/0.94% then); the drop is listed in ``signoff/pending``.

Own checks on the fourth round (``make`` targets in the same build):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, four corner/mode runs
     - pass: ``func`` setup +8.3 ps at SS, hold +3.2 ps at FF; ``shift``
       setup +905.1 ps, hold +3.2 ps
   * - lane clock pins (``check-clock-top``)
     - pass: 8.8 ps apart at SS (416.8 to 425.6 ps), 8.7 ps at FF
   * - top registers at lane pin plus insertion (188.9 ps SS, 124.0 ps FF)
     - fail: mean offset of the 1,722 port registers +11.0 ps at SS and
       -12.4 ps at FF (10 ps); single registers +21.3 ps and -22.5 ps
   * - lane port registers (``check-clock-lane``)
     - fail: within 14.4 ps of their mean at SS (10 ps)
   * - clock check cases, utilization, SLVT, scan shift on the final
       netlists, reset x-propagation, ``equiv-top``
     - pass, each case refused

The register offsets remain because the registers' tree scales by 1.54
between the slow and fast corner and the lanes' pins plus insertion by
1.47; the stage's buffers and threshold-voltage moves cannot remove that.
