Design review
=============

The specification was reviewed against the requirements by working
concrete cases through it.
Each row is a fault that a case showed, with the fix taken into the
specification and the test or run that shows that the fix holds.
Rows R1 to R9 come from the review of the architecture, rows S1 to S6 from a
second review of the specification, and rows A1 to A5 from the review of the changes
that followed the first synthesis and placement (three taps, lags within a
subband, narrower lane buses).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - Pilots sit on even subcarriers, so one tap vector per subband gives
       the 6,996 odd subcarriers of a beam-layer the taps of a pilot
       position.
     - The solver factors each subband once and solves two right-hand
       sides, with the odd-offset covariance interpolated from the measured
       lags. The FIR picks the tap set by subcarrier parity.
     - Accuracy test of the model against the true channel, even and odd
       subcarriers apart. Cycle-exact compare of every lane.
   * - R2
     - high
     - An arbiter that re-arbitrates after every solve lets lanes fall into
       step and stretches the interval to 23,520 cycles.
     - The solver is granted to one lane for all subbands of a beam-layer,
       lanes in request order.
     - Workload runs at three and at one DMRS symbol, printing
       ``beam_layer_cycles`` and ``solve_cycles``.
   * - R3
     - medium
     - Intake of beam-layer n+2 could fill the banks before the solve of
       n+1 has read them.
     - Intake of n+2 waits for the solver's last covariance read of n+1.
     - Workload runs, and an assertion in the lane control.
   * - R4
     - medium
     - A registered ready still shows 1 in the first cycle after the reset
       synchronizer asserts, so a transfer is counted that the logic drops.
     - Only the ready registers take the synchronizer's output, the rest of
       the domain a copy one cycle later.
     - Reset runs of each domain alone and together in mid-traffic.
   * - R5
     - medium
     - A masked or absent symbol leaves old sums in the banks, and the fit
       may see no symbol at all.
     - The solver clears each bin as it reads it, the lane clears all bins
       after reset, and the base defines a zero phase model and fallback
       taps for an empty subband.
     - Mixed case with a one-symbol beam-layer after a three-symbol one on
       the same lane.
   * - R6
     - low
     - The stage counts gave 16 cycles from the first read, not 14.
     - Stages restated to 14 cycles from the first pilot-buffer read.
     - Latency assertion in the output path, and the model's latency.
   * - R7
     - low
     - The loop budget used the regfile's typical read delay without the
       10% derate of a typical-only view.
     - The budget uses 240 ps, and the constraints derate the macros.
     - Placed timing of the loop with at least 40 ps of slack.
   * - R8
     - low
     - The first cell-area estimate left 0.056 um2 for each non-flop cell.
     - Sizes rest on 0.3645 um2 per scan flip-flop and 0.08 um2 per other
       cell until synthesis gives areas.
     - Cell count and area of the first synthesis.
   * - R9
     - low
     - With exactly 48 beam-layers per slot the intervals alternate between
       22,916 and 22,917 cycles.
     - None. The workload offers beam-layers back to back.
     - Workload runs.
   * - S1
     - high
     - The measured lag 0 holds the noise, so a right-hand side built from
       it equals a column of the matrix and the taps of a pilot position
       reduce to the raw estimate.
     - The right-hand sides use q(0) = min(r(0), abs(r(1))) as the signal
       power, while the matrix keeps the measured lag 0.
     - Accuracy test, in which a flat channel at 10 dB SNR gains close to
       10 log10(``TAPS``) dB on pilot subcarriers (4.7 dB at three taps),
       checked against a floating-point Wiener solution.
   * - S2
     - high
     - Without a lane assignment rule, an equalizer cannot tell which
       beam-layer a lane's estimates belong to when sizes differ.
     - Strict rotation in descriptor order from lane 0, waiting for a busy
       lane.
     - Mixed case with a large beam-layer on lane 0 and a one-PRB one on
       lane 1.
   * - S3
     - high
     - A window centred on the target does not exist at the two ends of an
       allocation, so the edge subcarriers get a halved or shifted
       estimate.
     - Edge windows are clamped and get their own tap sets, two at the
       lower edge and four at the upper edge, solved within the 80-cycle
       bound.
     - Accuracy test on a one-PRB flat channel, and the cycle-exact compare.
   * - S4
     - medium
     - The top's IR-drop analysis could omit the lanes' current.
     - The top's drop analysis takes each hardened lane's power from the
       lane's own sign-off run.
     - Top-level drop analysis (not run yet).
   * - S5
     - medium
     - The estimate register row clocked at the lanes' insertion delay
       seemed to leave no room for the 340 ps output delay.
     - None needed. Port budgets count from the mean clock arrival at the
       port registers, so the insertion delay is not part of the budget.
     - Top-level port timing after the clock tree (not run yet).
   * - S6
     - medium
     - A saturated or rank-one covariance gives a negative or zero pivot
       and meaningless taps.
     - Diagonal loading of r(0)/64, and interpolation taps whenever a pivot
       is below r(0)/256 or the subband is empty.
     - Solver unit test with saturated, rank-one and empty bins.
   * - A1
     - high
     - Lags are summed over pilot pairs inside one subband, so a subband of
       n pilots gives r(1) n - 1 products against n in r(0). Without noise
       q(0) is then (n - 1)/n of the signal power, and a flat channel comes
       out 26% to 74% low wherever a subband holds two pilots (6 to 10
       PRBs, and the last subband of 17, 22 and 33 PRBs).
     - Open. Scaling r(1) by n/(n - 1) removes the bias but clips q(0) at
       r(0) whenever the noise is low, which cost 0.7 to 2.5 dB of the noise
       reduction of large allocations in a model trial. A noise estimate
       pooled over the beam-layer is the likely fix and is not made yet.
     - Accuracy tests of 6 and 17 PRBs, listed as expected failures.
   * - A2
     - medium
     - The planned lane outline of 138 x 127 um cannot hold 46,955 cells at
       52% utilization.
     - The outline is derived from the synthesized area and flip-flop count
       at 52%, which gives 159.57 x 148.77 um for the lane at three taps, and
       the top grows with it.
     - Lane placement at three taps, floorplan check.
   * - A3
     - medium
     - The latency limit counted from the first pilot-buffer read of a
       subcarrier, but only one subcarrier in eight reads the buffer.
     - Latency counts from the subcarrier's read slot, the first cycle of
       its turn, whether or not the buffer is read in it.
     - Latency assertion in the rotation stage.
   * - A4
     - low
     - The rule q(0) = r(0) for an empty r(1) also applies to a last subband
       of one pilot (26, 34, 57 and 88 PRBs), which no case covers.
     - None to the design. The mixed case gains 17- and 26-PRB
       beam-layers.
     - Mixed case, cycle-exact compare.
   * - A5
     - high
     - 5,437 lane-to-top nets had to cross a region of the top with 3,328
       routing tracks, since the lanes close M1 to M6 and M7 runs north to
       south only. Global routing overflowed on 45% of the die.
     - The covariance and symbol-sum buses carry one bin and one sum a
       cycle, data to the lanes uses one shared register per bus, the strip
       takes the height below the lanes and holds every top cell.
     - Top global route at three taps, with 97 tracks over on 88 gcells, at most
       102%, down from 45% of the die.
