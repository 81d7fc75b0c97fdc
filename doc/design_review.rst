Design review
=============

The specification was reviewed against the requirements by working
concrete cases through it.
Each row is a fault that a case showed, with the fix taken into the
specification and the test or run that shows that the fix holds.
Rows R1 to R9 come from the review of the architecture, rows S1 to S6 from a
second review of the specification, rows A1 to A5 from the review of the changes
that followed the first synthesis and placement (three taps, lags within a
subband, narrower lane buses), rows D1 to D7 from the review of the dwell
revision, rows E1 to E7 from the review of the signal covariance that
replaced design review A1, and rows C1 to C9 from the review of the top's
clock structure of release 1.1, which worked its cases on the first plan of
that structure (a trunk, an H-tree to column nodes in the strip and
branches of one length routed with turns), and rows K1 to K8 from a review
of the structure as revised after the trial builds (channel nodes, three
register trees, the balance stage), rows P1 to P8 from the review of
release 1.2's changes for power and area (memory clock gates, scan order by
leaf, hold repair on extracted wires, the outline derived again), and rows
B1 to B3 from the review of the rule for saturated covariance bins.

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
     - The solver takes each subband's pilot count n from the clamped
       ``nprb`` latched at the grant. A subband of 2 to 15 pilots uses
       q(0) = min(r(0), m(r(1)) n/(n - 1)), and a subband of 16 pilots or
       more keeps q(0) = min(r(0), m(r(1))), with m(z) = X + 3/8 Y as before.
       The lags stay biased in every subband (rows E1 to E3). At 40 dB in a
       flat channel the lowest level of 6 PRBs rose from 0.261 to 0.981 and
       that of 17 PRBs from 0.262 to 0.981, and every size of 2 to 99 PRBs
       in the level tests is within 4%. 106 PRBs are solved bit for bit as
       before, so their level at K - 1 stays 0.946.
     - Level tests of 1, 2, 6, 7, 10, 11, 17, 22, 26, 33, 81, 83 and 99
       PRBs. The 106-PRB edge level test stays a listed expected failure.
       Solver unit test with short, long, saturated and weak subbands,
       cycle-exact compare of ``mixed``, ``workload1`` and ``workload3``.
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
   * - D1
     - medium
     - The base phase fit only ever sees the presence patterns 001, 011
       and 111. Marks give 000, 010, 100, 101 and 110, and the listed dwell
       tests covered only 000 and 110, so a fit that took the symbol after
       symbol 0 to be symbol 1 would have passed.
     - The phase fit unit test drives every pattern at the DMRS positions
       of real configurations and fails when a pattern is missing. The
       dwell testbench runs keep one symbol alone, mark the middle and the
       last symbol and mark absent symbols.
     - Phase fit unit test, 1,310 fits on the base and the dwell RTL; a
       fit changed to take symbol 1 second failed all 100 fits of pattern
       101. Dwell runs ``dwell_one`` and ``dwell_most``.
   * - D2
     - medium
     - The base top leaves the lanes' 24 ``fit_dwell`` pins unconnected,
       so the top ECO must route 24 new nets of 150 to 500 um from the lanes
       to the strip, which the 150-cell count did not include.
     - The top ECO counts the new nets' buffers with its cells, and the
       dwell sign-off records the top's route and the new paths' slack.
     - Top ECO stage and the dwell revision's sign-off run.
   * - D3
     - low
     - The interface said ``fit_dwell`` is stable from ``slv_req`` to
       ``slv_done``, but the bits were taken to come from the descriptor
       register, which reloads 71 cycles before ``slv_done``.
     - The lane drives the fit fields from the solve slot's copy. The
       interface gives the exact window, from the cycle before ``slv_req``
       to the third cycle after ``slv_done``.
     - A checker bound into the top testbench held the window over 116
       solve slots and failed when the window was widened by one cycle.
   * - D4
     - low
     - With the middle of three symbols marked (positions 2, 7 and 11) at
       0.07 turn per symbol, the fit sees a step of 0.63 turn, which wraps,
       and the slope takes the wrong sign.
     - The specification gives the Doppler range that the used symbols
       resolve, 7000/d Hz for a largest gap of d symbols.
     - Dwell accuracy cases at 0.95 of the limit pass; at 1.05 they stand as
       strict expected failures.
   * - D5
     - low
     - Marked pilots still feed the frequency and time interpolation, so
       with every symbol marked every estimate rests on marked pilots.
     - None to the design, since the requirement drops marked pilots from
       the covariance and the Doppler fit only. The integration notes ask
       the customer to confirm it.
     - Integration notes, dwell revision.
   * - D6
     - low
     - "Present" meant both a symbol below ``dmrs_count`` and a symbol that
       the fit uses, and one reference pointed to the wrong section.
     - A present symbol without a mark is "used by the fit"; the reference
       points to Solver arithmetic.
     - Specification, Dwell revision.
   * - D7
     - low
     - No sustained-workload run with marks was required, so the dwell
       revision's ``beam_layer_cycles``, ``solve_cycles`` and cycle-exact
       compare would come from runs where the skip never acts.
     - The dwell testbench adds ``dwell_workload3``, eight mark patterns a
       round at three DMRS symbols, with both figures.
     - ``dwell_workload3``: 20,480 and 78 cycles.
   * - E1
     - high
     - Lags scaled by n/(n - k) in subbands of 16 pilots or more make A
       indefinite where a subband's edge pilots sit in a fade. With two
       paths 1 us apart at 15 kHz, 106 PRBs and no noise, subband 1 gets
       a pivot of -318 and 12 of the 32 subbands fall back. With 1 us rms
       at 15 kHz and 40 dB, 97 of 512 subbands fell back and the pilot gain
       was 25 dB below the old rule's.
     - Lags are biased in every subband, and long subbands take q(0)
       without the gain. Two other rules were measured in the model and
       rejected. Biased lags with the gain in every subband lost 1.5 dB
       on pilots at 106 PRBs and 20 dB (2.58 against 4.12 dB, flat, one
       DMRS symbol). A fall-back to biased lags where a pivot fails needs a
       second factorization, which does not fit the 80-cycle slot (59
       cycles at four taps), and it still lost 22 dB on pilots at 1 us rms
       and 30 dB, where A stays positive definite. With the chosen rule no subband falls back
       in exponential profiles of 100 ns, 300 ns and 1 us rms or two paths
       1 us apart, at 15 and 30 kHz and 20, 30 and 40 dB (512 subbands a
       point, as with the old rule, against up to 97 and 173 at 15 kHz
       with unbiased lags). 106-PRB gains equal the old rule's, for
       example 4.12/4.05, 3.35/1.39 and 0.12/-6.04 dB (even/odd) flat at
       20, 30 and 40 dB, and 4.44/4.09, 3.79/1.59 and 0.72/-5.62 dB with
       the short delay spread of the model, at three DMRS symbols.
     - Model tests of the two-path case (bins and pivots of subband 1 at
       three to five taps) and of the fall-back count in the four profiles
       at 15 and 30 kHz. Both fail with lags scaled by n/(n - k).
   * - E2
     - medium
     - In a subband of two pilots at low SNR, abs(r(1)) carries a noise
       bias that the gain of 2 doubles, so q(0) is too high and the taps
       stay close to the raw estimate.
     - No fix. The gain is needed for the level of 6 to 10 PRBs. At 6 PRBs,
       one DMRS symbol and a flat channel, the gain averaged over both
       positions is 2.26 dB against 4.07 dB with the old rule at -5 dB and
       1.97 against 2.95 dB at 0 dB. It is better from 10 dB on (1.52
       against 0.59 dB, and 1.33 against -7.18 dB at 20 dB). At 11 and
       17 PRBs the loss at -5 and 0 dB is 0.4 to 0.6 dB. The low-SNR loss
       of two-pilot subbands remains.
     - Model test at 6 PRBs and -5 and 0 dB, with a floor on the gain.
   * - E3
     - medium
     - In subbands of 5 to 15 pilots the gain lifts q(0) above the biased
       lags of A, and the taps of a pilot position lose noise reduction at
       10 to 20 dB against the old rule.
     - No fix. Averaged over both positions, at one DMRS symbol and a flat
       channel, 50 PRBs (10 pilots) get 3.49 and 2.29 dB against 4.33 and
       3.41 dB at 10 and 20 dB, and 22 to 74 PRBs lose 0.3 to 1.2 dB at
       10 to 20 dB. At 30 dB the chosen rule gains 1.1 to 5.2 dB there and
       at 40 dB 7.7 to 13.6 dB, because the old rule's level loss of 1/n
       then dominates. The loss at 10 to 20 dB remains. Allocations of 81
       PRBs and more are within 0.2 dB of the old rule, since only their
       last subband is short.
     - The same model sweep, 12 to 16 channel draws a point.
   * - E4
     - low
     - With r(0) = 1 and r(1) = (-2, -2) in a subband of two pilots, the
       scaled lag 1 normalizes to -2^17 in both parts, and a wrapping
       absolute value would make q(0) negative.
     - The magnitudes X and Y are 18-bit unsigned, so abs(-2^17) = 2^17 and
       q(0) lies in [0, n(0)]. The solver already took them so. Such a
       subband also has abs(n(1)) above the loaded diagonal, fails the
       pivot test and writes the interpolation taps.
     - Model test of those bins. Solver unit job ``weak``, 6 PRBs with
       lag 1 of -2 in one or both parts.
   * - E5
     - low
     - The specification did not say that the pilot count comes from the
       clamped ``nprb``. With 120 PRBs unclamped, the last subband would
       count 7 pilots instead of 16.
     - The solver takes ``nprb`` from the dispatcher's descriptor bus,
       which carries the clamped value (0 as 1, above 106 as 106), and the
       specification says so.
     - ``mixed`` holds descriptors with ``nprb`` of 0 and 120, compared
       cycle by cycle.
   * - E6
     - low
     - The schedule text at five taps put the first tap write in the cycle
       after the solve, but the slot gives it two cycles later (127 after a
       solve ending in 125).
     - The rule now reads that the first write comes at least two cycles
       after the last solve cycle, and the five-tap figures are 13 to 125
       for the solve, 127 to 132 for the writes and a slot of 134 cycles.
     - Five-tap solver unit test, ``SOLVE_MAX`` 132.
   * - E7
     - low
     - No test offered a lane's next descriptor, with another ``nprb``,
       while its beam-layer was still in the solver, so a count read after
       the grant would have passed.
     - The count stays latched at the grant. The solver unit test now
       offers the descriptor of 17 PRBs to lane 4 in the middle of the
       lane's 106-PRB service.
     - Solver unit test. With the count re-read from the lane's stored
       ``nprb`` after the grant, the test failed with 32 tap writes wrong.
   * - C1
     - high
     - The ``axil_clk`` copy ran beside ``clk`` with no shield. Its falling
       edge meets every second rising edge of ``clk``, so coupling between
       neighbouring wires would move a ``clk`` arrival by up to 20 ps
       from one cycle to the next, which static timing does not see.
     - The copy's buffers stand 4.3 um (67 M6 tracks) below those of
       ``clk``, and both nets have four times the spacing on M6 and M7.
       There is no shield, and the router may still bring the two wires
       together.
     - Not measured: the routed distance between the two nets was not
       checked, and sign-off's timing has no crosstalk.
   * - C2
     - high
     - Registers split at the middle of the strip into two column trees
       would part at the centre node, so paths within the central cluster
       of 3,760 registers would pay about 38 ps of derate, against one
       tree in release 1.0.
     - The registers between the two channel nodes form one middle tree
       with a path of its own, and the port budgets are met by flat timing
       with the derates on the real paths.
     - Flat timing of the whole chip at both corners in both modes
       (run record Clock structure of release 1.1).
   * - C3
     - medium
     - With the lane pins 10 ps apart, as the check allows, a register at
       the early edge of its tree misses a far lane's target by 13 ps.
     - The 10 ps are shared out: about 4 ps between the pins, 2 ps for a
       tree's mean and 6 ps of skew within a tree.
     - Own clock check at both corners.
   * - C4
     - medium
     - A threshold-voltage step moves a buffer by 4.6 to 10.5 ps at the
       slow corner and 1.7 to 4.9 ps at the fast one, so trimming a wire
       difference by it leaves the fast corner off.
     - Wire differences are made up by wire at design time (the channel
       node sits 20 um low, so the north branches carry the coupling of
       the south ones as extra M7), and the balance stage picks each pin's
       two steps at both corners at once.
     - Balance stage log and own clock check after routing.
   * - C5
     - medium
     - ``clk`` and ``axil_clk`` share no cell, so the derates act on their
       whole insertion: about 47 to 58 ps of setup at the slow corner and
       33 to 39 ps of hold at the fast one on paths between them.
     - Stated in the specification. Hold repair covers the functional
       paths, and the scan chains change clock through a lockup latch.
     - Flat timing in both modes at the fast corner, and the top's slack
       check.
   * - C6
     - medium
     - The insertion figures assumed 25 ps a buffer, but the trunk and
       level 1 buffers drive 19 to 73 fF; the pins come out near 330 to
       385 ps and the registers near 530 to 580 ps at the slow corner.
     - Each 173.7 um arm ends at a foot buffer before the channel, and the
       figures in the specification are the measured ones.
     - Own clock check report (mean arrivals at both corners).
   * - C7
     - low
     - Branches snaked on M6 against straight M7 differ by 2.4 to 6 ps for
       the same length.
     - No branch is snaked: the channel nodes make the branches L-shaped
       with the same mix of M7 and M6 by geometry, and the remaining
       difference of their surroundings is made up by length.
     - Extracted branch lengths and arrivals in the run record.
   * - C8
     - low
     - Buffers and wire reach ratios between the corners of 1.0 to about
       1.6 only, and a small, wire-heavy tree needs 1.68.
     - The spine also takes slower threshold voltages, which raise the
       ratio up to about 1.9.
     - Spine sizing log after the tree.
   * - C9
     - low
     - The lane's insertion delay is a late arrival with the derate, so a
       spine sized on arrivals without it would sit 10 ps late.
     - The spine and the balance stage size against late arrivals with the
       derates, the quantity that the lane's figure and the check use.
     - Own clock check at both corners.
   * - K1
     - medium
     - The ``axil_clk`` copy cannot stand 4.3 um below the ``clk`` buffers
       at the channel node, whose island is 3.24 um tall, or at the root,
       which stands 1 um above the die's lower edge.
     - The copy stands 4.3 um below in the strip and beside the ``clk``
       cells in the same island; detailed placement puts every copy cell on
       a legal site there. The specification says so.
     - Placement of the distribution's cells after the tree.
   * - K2
     - medium
     - The middle tree holds 3,940 of the top's 4,168 registers and parts
       from every lane at the centre, so about 415 ps at the slow corner
       are not common, and the derates cost about 12 ps more of setup than
       for a tree that parts at a channel node.
     - Not changed in release 1.1: flat timing passes with +18.6 ps of
       setup at the slow corner and +5.7 ps of hold at the fast one.
       Splitting the middle tree at the centre onto the two channel nodes
       is left for a later build.
     - Flat timing of the whole chip.
   * - K3
     - medium
     - The 40 um of extra M7 on the north branches matches the south
       branches' load but, by a model, leaves the north pins about 8 ps
       late at the slow corner and 7.6 ps at the fast one.
     - No change: the routed and extracted pins came within 10.9 / 10.2 ps
       of each other before the balance stage and within 3.5 / 3.5 ps
       after it.
     - Run record Clock structure of release 1.1, builds 7 and 8.
   * - K4
     - medium
     - The ``dwell`` ECO reroutes wires in the strip beside the south
       branches, and a change of 5 fF of coupling there would move a south
       pin by about 10 ps, with the clock frozen and no balance after the
       ECO.
     - No shield. The own clock check runs on the extracted wires of the
       ``dwell`` layout too; on build 8 it gave pins 3.8 / 3.6 ps apart and
       the worst register at +6.9 / -6.8 ps, against 3.5 / 3.5 ps and
       +6.7 / -6.7 ps before the ECO.
     - Own clock check of the ``dwell`` layout in ``make signoff``.
   * - K5
     - low
     - Shares of 4, 2 and 6 ps add up to 12 ps, and a register can meet
       each share and still be 11.5 ps from an early lane's target.
     - The shares are stated as deviations from one target: pins within
       2 ps of their mean, tree means within 2 ps of the target, registers
       within 3 ps of their tree's mean.
     - Own clock check at both corners.
   * - K6
     - low
     - The balance stage moves a tree's cells one step at a time and can
       stop outside the 2 ps share although a combination would meet it.
     - Not changed in release 1.1: on build 8 the west tree ended 3.8 ps
       from its target at the slow corner, and the worst register 6.7 ps
       from its target. In release 1.2 a tree of four cells or fewer tries
       every mix (the middle tree went from 5.2 to 1.2 ps off its target);
       the longer east and ``axil_clk`` trees still move one step at a time.
     - Balance stage log of each build.
   * - K7
     - medium
     - The global-route step repairs setup and hold on the router's
       estimate of the clock, which is 100 to 170 ps slow, so it adds hold
       delay on paths from the lanes to the top that routed wires do not
       need.
     - Not changed in release 1.1: hold buffers rose from 2,608 to 4,020,
       and flat setup is +18.6 ps against +14.5 ps in release 1.0.
       Release 1.2 repairs no hold on the global routes at the top, and
       repairs hold on extracted wires after routing (row P3). Setup is
       still repaired on the global routes (row P3). That setup repair
       also repaired hold where it found ends that miss, 922 buffers with
       the leaf clusters of 40 registers; since ``d77e351`` it runs with
       the hold uncertainty lowered below the worst hold slack there
       (run record Saturated covariance bins, Clock check).
     - Flat timing, and the hold buffer count in the run record.
   * - K8
     - low
     - The table of the distribution listed nine buffers to a pin, but the
       text said ten.
     - The table now has the node buffer: root, four trunk buffers, level
       1, foot, node, branch and leaf.
     - Specification, Clock structure.
   * - P1
     - high
     - The routed hold margin of 3 ps rested on one figure per level (the
       worst hold slack in the flow against sign-off's, 2.5 and 2.6 ps on
       release 1.1) at the fast corner only, while release 1.2 leaves many
       ends just above the margin, where each end's own gap decides.
     - Measured end by end on a release 1.2 lane (trial build 5): sign-off
       minus flow hold slack over the 878 ends under 20 ps is -2.8 ps at
       worst and -0.3 ps in the median at the fast corner, alike in
       ``func`` and ``shift``. At the slow corner no end is under 20 ps
       in the flow (gap at worst -3.6 ps). The margin stays 3 ps.
     - ``scripts/hold_gap.py`` against each sign-off run's tables; sign-off
       hold at both corners in both modes.
   * - P2
     - medium
     - The repair after routing sizes its buffers on estimated wires of
       their new nets and was not extracted again, so an end could be left
       short of the margin, and a hold buffer could take setup slack.
     - The stage extracts again after each pass, up to three passes, until
       the worst hold slack meets the margin, and hold repair may not break
       setup. Each pass reports its buffers and both slacks.
     - Route stage log; sign-off setup and hold.
   * - P3
     - medium
     - At the top the global routes put the clock 100 to 170 ps late, so
       setup repair there also works on a wrong clock, and a setup miss
       between the top and the lanes would first show after routing.
     - Hold repair is off on the global routes, and the placement
       estimate, which tracks the extracted clock at the top (register
       clock arrivals -3.0 ps in the median and at most +0.1 ps at one in
       a hundred, ``make hold-estimate``), carries the hold repair. Setup
       repair on the global routes is kept, because it has met timing on
       every build; its figures are not used to judge the clock.
     - Sign-off setup of the routed top and flat timing.
   * - P4
     - high
     - The lane outline at 52% leaves almost no room, and the growth of
       6.5% was measured on the old outline without showing that the
       memory gates and their buffers are in it.
     - The lane with every change, gates included, was routed on the new
       outline: 51.76% utilization (own check, 51 to 53%), 8,793 um2 of
       standard cells (trial build 5).
     - Own utilization check on every build.
   * - P5
     - medium
     - Gate, wire and buffer put the memories behind the registers around
       them, which takes setup from the forwarded-sum register of the
       accumulate loop and adds hold on every memory input.
     - Measured: one level up, the memories came 35 to 46 ps after the
       mean register arrival at the slow corner (release 1.1: 11 to
       21 ps). The gate now moves up two levels, which gives 8 to 21 ps
       at the slow corner and 1 to 11 ps at the fast one (trial build 6).
     - Sign-off setup of the loop; hold buffer count.
   * - P6
     - medium
     - The gate's enable has less time than the memory pin that it
       mirrors, and the ECO adds logic to the bank's write enable.
     - No change: in the synthesized lane a bank's enable comes from
       registers through five gates (the forward match, a compare of two
       subband numbers, is part of its read enable) and a pilot-buffer
       macro's through three or four, and the ECO changes only the input of
       a register earlier in the pipeline. The gates' enables had 207 ps of
       setup slack or more at the slow corner on trial build 5.
     - Sign-off clock gating checks of both revisions.
   * - P7
     - medium
     - Leaf order can make a chain pass between clock trees in either
       direction, and the hops into and out of each lane's chains cross
       between separately built trees without a latch.
     - No change: the reordering keeps the clock order of the first
       stitch (``axil_clk`` before ``clk``, rising edges before falling),
       so a chain passes between the clocks once, through its lockup
       latch. The hops into and out of the lanes are timed in ``shift``
       mode by flat timing across the levels.
     - Flat timing in ``shift`` mode; scan shift simulation of the top.
   * - P8
     - low
     - The order of the leaves within a chain was not stated.
     - The specification states it: leaf groups follow a serpentine over
       their centroids, and each group is walked by position.
     - Scan chain report of each build.
   * - B1
     - high
     - Each part of a bin saturates on its own. A clean one-path channel at
       83 PRBs and -4.5 dBFS (A = 19,436) put r(0) of 31 subbands at
       4194303 with r(1) and r(2) below it. The loaded matrix was nearly
       singular along a second difference with pivots of 66,558, 3,376 and
       1,283 against a threshold of 255, the taps of a pilot position came
       out at the 16-bit limit, and the estimates had -4.5 dB NMSE (-35 to
       -51 dB at the neighbouring levels).
     - A subband with a part of any bin at either end of the 23-bit range
       writes the interpolation taps (Channel estimator specification,
       Solve). The model gives -50.8 dB on that channel from A = 19,000 to
       full scale.
     - Model accuracy test of that channel at the levels from 12,000 to
       full scale; solver unit jobs with r(0), or r(0) and r(1), at the
       rail; case ``mixed``, compared cycle by cycle.
   * - B2
     - medium
     - The floor of the 12-bit product shift biases every lag, the
       imaginary parts of r(1) and r(2) included, and at low levels gives
       the same near-singular solve with no bin at the rail. A flat channel
       at 40 dB and -48 dBFS (subband of 20 pilots, r(0) = (240, 0),
       r(1) = (228, -25), r(2) = (216, -20)) passes the pivot test with
       pivots 62,400, 7,148 and 320 against 240, its taps reach the 16-bit
       limit, and the model gives -15.5 dB against -40.8 dB with the
       interpolation taps. The four-path channel at 30 dB gives -25.5 dB at
       -40 dBFS against -31.2 dB.
     - No change. The case lies below the pilot level range of the
       accuracy figures (Verification, Estimator accuracy), whose lower end
       is set by this floor. Rounding the products, or a range test on the
       solutions, would change the solve of subbands that have no bin at
       the rail.
     - Model runs of the review (seeds 0 to 3).
   * - B3
     - low
     - At 0 dB SNR near full scale (flat channel, signal at -8 dBFS, signal
       and noise at -4.9 dBFS) r(0) reaches the rail while the matrix stays
       well conditioned, and 115 of 128 subbands now take the interpolation
       taps: -1.5 dB NMSE against -5.2 dB with the previous solve.
     - No change. The interpolation taps are the bound that the rule
       keeps at every level, and a solve that keeps a saturated bin can be
       poor without a pivot or range test failing (-29.5 dB at A = 19,400
       on the clean channel of B1).
     - Model runs of the review (seeds 0 to 3).
