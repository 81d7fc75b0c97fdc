Channel estimator specification
===============================

The channel estimator sits in the PUSCH receiver of a regenerative satellite
gNB, between the RE demapper and the equalizer.
It forms a least-squares (LS) estimate from every DMRS pilot of a beam-layer,
filters the estimates in frequency with Wiener taps solved per subband,
interpolates them in time with a per-beam-layer phase model, and emits one
estimate per data resource element.
The block is built in ASAP7 for a 909 ps core clock.
Its ports, registers and formats are given in Interface.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``TAPS``
     - 3 (3 to 5)
     - frequency taps, covariance lags 0 to ``TAPS`` - 1, solver order
   * - ``LANES``
     - 8
     - estimator lanes
   * - ``SUBBANDS``
     - 32
     - covariance subbands and tap subbands per beam-layer
   * - ``MAX_PRB``
     - 106
     - largest allocation

``TAPS`` is the value whose lane comes nearest the estimate of 29,000
cells.
Trial synthesis gave 46,955 lane cells at 3 taps, about 55,000 at 4 and
65,293 at 5.
The design is therefore planned at ``TAPS`` = 3, with about 45,000 cells
a lane and about 26,000 at the top after synthesis (45,033 and 25,804 in
release 1.0), or about 386,000 in the block with its eight lanes, against
the requirement's estimates of 29,000 and 16,000.
The floorplan's areas come from these sizes (`Outline at RTL freeze`_).
A lane holds four pilot-buffer macros and one covariance bank per lag, so
the block has 8 x (4 + ``TAPS``) = 56 macros.
The RTL and the reference model keep ``TAPS`` as a parameter, and 4 and 5
still elaborate.

Derived quantities of a beam-layer
----------------------------------

For a descriptor with ``nprb`` PRBs and ``dmrs_count`` = N DMRS symbols:

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
   * - pilots per symbol
     - P = 6 x ``nprb``
   * - subband width in pilots
     - w = ceil(P / 32)
   * - subband of pilot j
     - s(j) = floor(j / w)
   * - subbands used
     - S = ceil(P / w), 6 to 32
   * - subcarriers
     - K = 12 x ``nprb``, pilot j on subcarrier 2j
   * - data symbols
     - the 14 - N slot symbols that are not DMRS positions, in increasing order
   * - estimates
     - K x (14 - N)

Least-squares estimate
----------------------

Because the pilots arrive descrambled, the LS estimate of pilot j of a
symbol is the pilot itself, negated when ``occ`` is set and j is odd.
Negation saturates (-32768 becomes 32767).
The estimate h is 16 + 16 bits.

Covariance
----------

Bank k (k = 0 to ``TAPS`` - 1) holds 32 complex bins of 23 + 23 bits.
The offset of pilot j within its subband is o(j) = j - w s(j).
For every pilot j of every DMRS symbol, and every lag k with o(j) >= k,
the product

  p = h[j] x conj(h[j-k])

(both pilots of the same symbol) is formed with full precision,
``p.re = hI[j] hI[j-k] + hQ[j] hQ[j-k]`` and
``p.im = hQ[j] hI[j-k] - hI[j] hQ[j-k]``, each component is shifted right
arithmetically by 12 bits (floor), and the result is added to bin s(j) of
bank k.
Each component of the sum saturates to the signed 23-bit range
[-4194304, 4194303], and `Solve`_ gives the taps of a subband with a
saturated bin.
Pilots are accumulated in arrival order.
The banks start every beam-layer at zero.
The solver clears each bin when it reads it, and after reset the lane
clears every bin before it takes its first descriptor.

The rule o(j) >= k keeps both pilots of a product in one subband.
The lags of a subband are then a biased autocorrelation of its own pilots,
so the Toeplitz matrix of `Solve`_ is positive semidefinite before it is
loaded, apart from the rounding of the products.
A subband of n pilots adds n - k products per symbol to lag k, and a
subband of one pilot adds none to any lag above 0.
The intake sends o(j) with each LS estimate, and the lane turns it into the
enables of the lags two cycles before the accumulation.
The rule therefore adds nothing to the accumulation loop.

The write of one pilot's sum and the read for the next pilot of the same bin
meet in one cycle, so the lane forwards its last sum.
The accumulation loop closes in one cycle (`Covariance loop budget`_).

Symbol sums
-----------

For each DMRS symbol m the lane sums its LS estimates over the whole
allocation, C_m = sum over j of h_m[j], with 26 + 26 bits and no
saturation.
Sums of absent symbols are zero.

Phase fit
---------

The top fits a phase model to the symbol sums of each beam-layer while its
solve runs.
Phases are 16-bit fractions of a turn (65536 = one turn).
The model gives the phase of slot symbol l (0 to 13) as

  phi(l) = a + b x l + ((c x l x l) >>> 4), modulo 65536,

with a and b in units of 2^-16 turn, c a signed 16-bit value in units of
2^-20 turn, and ``>>>`` an arithmetic shift.

The fit takes a presence flag and slot position per DMRS symbol.
In the base revision the flags are those of the descriptor's
``dmrs_count``.
The dwell revision clears the flags of marked symbols (`Dwell revision`_).
With no flag set the model is zero (a = b = c = 0).
With one present symbol the model is that symbol's phase (b = c = 0).
With two it is a line through both phases, and with three a parabola
through all three, after each phase step between consecutive present
symbols is wrapped to half a turn.
The fixed-point rules follow in `Phase fit arithmetic`_.

Frequency taps
--------------

The FIR for subcarrier k and DMRS symbol m is

  f_m(k) = sum over i of c_i x h_m[ws + i],  i = 0 to ``TAPS`` - 1,

over a window of ``TAPS`` consecutive pilots starting at

  ws(k) = clamp(floor(k / 2) - floor((TAPS - 1) / 2), 0, P - TAPS).

The target's position in the window, in half pilots, is u = k - 2 ws, from 0
to 2 ``TAPS`` - 1.
A window centred on the target has u = u0 or u0 + 1, with
u0 = 2 floor((``TAPS`` - 1) / 2).
A subcarrier on a pilot has u0, and one between two pilots has u0 + 1.
Other values of u occur only in the clamped windows at the two ends of the
allocation.

The lane stores 64 + 2 (``TAPS`` - 1) tap sets, 68 at ``TAPS`` = 3:

.. list-table::
   :header-rows: 1

   * - set
     - used for
     - solved from subband
   * - 2s + (u - u0), s = 0 to 31
     - centred windows whose pilot floor(k / 2) lies in subband s
     - s
   * - 64 + u, u < u0
     - the lower edge
     - 0
   * - 62 + u, u > u0 + 1
     - the upper edge
     - S - 1

Taps are 16 + 16 bits in units of 2^-14, I in the low half.
The FIR's products are summed with full precision, rounded by adding 2^13
and shifting right by 14, and saturated to 18 + 18 bits.

Solve
-----

For each subband the solver builds the Hermitian Toeplitz matrix

  A[i][i] = r(0) + (r(0) >> ``load_shift``),  A[i][j] = q(i - j) for i != j,

for i, j = 0 to ``TAPS`` - 1, from the subband's bins r(k) and the lags q(k)
below (``load_shift`` from the register ``SOLVER_CFG``, default 6).
It factors A once, and for each target position t = u/2 below
``TAPS`` - 1/2 that the subband needs (both centred positions always, and the
edge positions in subbands 0 and S - 1) it solves A x = b with

  b_i = q(i - t),

where q is the covariance of the signal without noise.

A subband holds n = w pilots of each symbol, except subband S - 1, which
holds n = P - w (S - 1), with P and w from the clamped ``nprb``.
Lag k of the subband sums n - k products per symbol against n in lag 0, so
r(k) holds only (n - k)/n of the signal covariance.
The lags are used as measured, and q(0) is formed from r(1) with a gain g
that depends on n:

- q(0) = min(r(0), m(r(1)) x g), with g = n/(n - 1) in a short subband
  (2 to 15 pilots) and g = 1 in a long subband (16 pilots and more), and
  m(z) = X + 3/8 Y, where X and Y are the larger and the smaller of
  abs(re) and abs(im). The bound by r(0) is needed because the measured
  r(0) holds the noise power and r(1) does not.
- q(0) = r(0) instead where both parts of r(1) are zero, which is the case
  in a subband of one pilot (every subband of an allocation of 1 to 5
  PRBs, and the last subband of 26, 34, 57 and 88 PRBs).
- q(k) = r(k) for k = 1 to ``TAPS`` - 1.
- q(-tau) = conj(q(tau)), and q(k + 1/2) = (q(k) + q(k + 1)) / 2 for
  k = 0 to ``TAPS`` - 2.

The measured lags form a biased estimate, which keeps A positive
semidefinite in every channel.
Lags scaled by n/(n - k) were rejected for that reason.
They exceed r(0) where a subband's edge pilots sit in a fade.
At 15 kHz and 20 to 40 dB they made 7 to 19% of the subbands of a 106-PRB
allocation fail the pivot test in exponential profiles of 300 ns and 1 us
rms, and 23 to 34% with two paths 1 us apart.
Without the gain, q(0) is low by (n - 1)/n, which halves the level of the
estimates in a subband of two pilots.
With the gain, q(0) exceeds the lags of A near zero, and the taps of a
pilot position stay close to the raw estimate.
At 20 dB this costs about 1 dB in noise reduction (averaged over both
positions) in subbands of 5 to 15 pilots, while at 30 dB and above the gain
wins by 2 dB and more, because the level loss then dominates.
Long subbands lose only about 1/n of the level without the gain (1.5/n at
the extrapolated last edge set), so they keep q(0) without it, and a
106-PRB allocation is solved exactly as before the gain was introduced.
The figures are given in the design review table (rows A1 and E1 to E3).

The taps are c(t) = conj(x).
The last edge position t = ``TAPS`` - 1/2 is not solved.
Its taps are extended from the two last integer positions of the same
subband,

  c(``TAPS`` - 1/2) = c(``TAPS`` - 1) + (c(``TAPS`` - 1) - c(``TAPS`` - 2)) / 2,

tap by tap, which stays bounded where A is close to rank one.
The solver writes the interpolation taps instead when r(0) is zero (an
empty subband), when a part of any of the subband's bins is at either end of
the 23-bit range (4194303 or -4194304), or when a pivot of the
factorization is below r(0) >> ``pivot_shift`` (default 8):

- 1 on pilot t for an integer t,
- one half on each neighbour for a half t below ``TAPS`` - 1,
- -1/2 on pilot ``TAPS`` - 2 and 3/2 on pilot ``TAPS`` - 1 for
  t = ``TAPS`` - 1/2.

A bin at the end of its range has stopped growing while the other lags of
its subband go on, so A no longer matches the lags.
With r(0) at the end of its range and r(1) and r(2) below it, A can be
nearly singular along a second difference with every pivot above the
threshold, and the taps of a pilot position then reach the 16-bit limit.
The interpolation taps give no noise reduction, but they follow the
channel at any pilot level.

The fixed-point rules follow in `Solver arithmetic`_.

Time interpolation and rotation
-------------------------------

For each subcarrier the FIR gives one value f_m per DMRS symbol m.
Each is de-rotated by the model's phase at its symbol,
g_m = f_m x exp(-j phi(l_m)).
For each data symbol l the weighted value is linear in time between the two
nearest DMRS symbols that enclose l, and equal to the nearest DMRS symbol's
value outside them (or with one DMRS symbol).
The estimate is the weighted value re-rotated to the data symbol's phase,
exp(j phi(l)), rounded and saturated to 16 + 16 bits.
The fixed-point rules follow in `Output arithmetic`_.

Throughput
----------

A 1 ms slot has 1,100,000 cycles, and every lane serves 48 beam-layers in
it, so a lane may take at most 22,916 cycles per beam-layer.

.. list-table::
   :header-rows: 1

   * - resource
     - demand per slot
     - load
   * - pilot port
     - 8 x 48 x 1,908 = 732,672 pilots
     - 67%
   * - solver
     - 8 x 48 x 32 x 80 = 983,040 cycles
     - 89%
   * - estimate port of one lane, three DMRS symbols
     - 48 x 13,992 = 671,616 estimates
     - 61%
   * - estimate port of one lane, one DMRS symbol
     - 48 x 16,536 = 793,728 estimates
     - 72%

The solver binds.
It is granted to one lane for all subbands of a beam-layer, lanes in the
order of their requests, and a subband takes at most 80 cycles.
A lane holds one set of taps, so it requests the solve of beam-layer n+1
only after the output of n has read its taps.
Every lane then repeats at 8 x 32 x 80 = 20,480 cycles in steady state, at
one DMRS symbol (2,560 solver cycles and 16,536 estimates) as well as at
three.

Latency
-------

Because the time weighting needs all DMRS values of a subcarrier, which the
FIR delivers in consecutive cycles, latency counts from the subcarrier's
read slot, the first cycle of its (14 - N)-cycle turn.
In that cycle the pilot buffer is read when the subcarrier's window enters a
new word, which is one subcarrier in eight, and the held words serve the
others.
Latency is measured from the read slot to the subcarrier's first estimate
at the top's port, and the later estimates of the subcarrier follow one a
cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - pilot-buffer read
     - 1
   * - read data capture
     - 1
   * - window
     - 1
   * - FIR
     - 2
   * - later DMRS values
     - 2
   * - time weighting
     - 2
   * - rotation
     - 3
   * - lane output register
     - 1
   * - top output register
     - 1
   * - total
     - 14

The limit is 16 cycles.
An assertion in the output path holds the figure, and a later stage must
come out of the two spare cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - mode
     - period
   * - ``clk``
     - ``clk``
     - ``func``
     - 909 ps
   * - ``axil_clk``
     - ``axil_clk``
     - ``func``
     - 1,818 ps
   * - ``scan_clk``
     - ``clk`` and ``axil_clk``
     - ``shift``
     - 10 ns

``axil_clk`` is divided from the core clock outside the block and arrives
with each rising edge aligned to every second rising edge of ``clk``.
Because the two clocks are timed together, a transfer between them is an
ordinary path with one ``clk`` period for setup and needs no synchronizer.
The lanes have ``clk`` only.
Uncertainty is 27 ps for setup and 8 ps for hold on every clock.
Timing holds at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
Typical-only views (the SRAMs) carry a 10% derate.

In ``func`` mode ``scan_en`` and ``test_mode`` are 0.
In ``shift`` mode both are 1, one tester clock drives both clock ports, and
``test_mode`` holds the synchronized resets inactive and enables every clock
gate.

Every flip-flop is a scan flip-flop except the synchronizer stages.
A lane has four chains stitched by location.
Once the clock tree is built, each level orders its chains again by leaf
net, so that neighbours in a chain hang on the same leaf buffer or clock gate
and hold repair has no skew between leaves to buffer on their shift path.
The leaf groups follow a serpentine over their centroids and each group is
walked by position, a chain passes to another leaf only at a group's end or
where the balanced lengths force it, and every chain stays within one
flip-flop of the others.
The clock order of the first stitch is kept, so a chain passes between the
clocks once, through its lockup latch.
Top chain k runs through the first half of the top's own segment k, then
lane k's four chains and then the rest of the segment, so that both ends of
the chain are top registers near the ports.
A lockup latch stands where a chain passes from ``axil_clk`` registers to
``clk`` registers.

Covariance loop budget
----------------------

The loop runs from the bank's read data, or the forward register, through
the operand select, the add and the saturation, to the bank's write data
and the forward register.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 909
   * - setup uncertainty
     - -27
   * - regfile read data after the clock, 218 ps typical with the 10% derate
     - -240
   * - regfile write data setup, 50 ps with the derate
     - -55
   * - reserve for the dwell ECO's skip term
     - -40
   * - left for select, add and saturation
     - 547

Placed timing of the loop must show at least 40 ps of slack with the
derate.

Floorplan
---------

The sizes below start from 0.3645 um2 per scan flip-flop and 0.08 um2 per
other cell, with 10% more for the clock tree, buffers and hold repair, and
are replaced by the areas of synthesis.
Lane utilization is the standard-cell area (logic, buffers, clock cells and
taps, no fill) over the core area less the macros, with a target of 52% on
the final layout.

The lane core is 156.87 x 146.07 um (die 159.03 x 148.23 um).
It is derived from the area of synthesis at ``TAPS`` = 3, which is 7,340 um2
of cells, with 814 um2 more for the scan flip-flops and 6.5% for the tree,
buffers and hold repair, at 52% beside 5,924 um2 of macros and with the
core about 11 um wider than tall.
The growth of 6.5% is the one measured from the netlist with its scan
flip-flops to the routed lane once hold was repaired on extracted wires and
the chains were ordered by leaf (release 1.1 grew 11.2% and had a lane die
of 161.68 x 150.66 um).
Its four pilot-buffer macros (16.72 x 84 um each) fill the northern 84 um
as two facing pairs.
Side A has macro 0 mirrored with its pins to the east
and macro 1 unmirrored with its pins to the west, around a logic column
that holds that side's write and read registers, and side B repeats the
pattern to the east.
The southern band holds the three covariance banks beside the accumulator,
the tap store beside the FIR, then the time weighting and rotation, with the
output registers and every lane pin on the south edge.
Banks 0 and 1 stand back to back, and bank 2 faces the pins of bank 1 across
a 16 um column.

The top core is 680.13 x 352.62 um (die 682.29 x 354.78 um), a rectangle
of 1.93:1 with its long edge to the south.
Lanes 0 to 3 form the south row from west to east and lanes 4 to 7 the
north row, all unrotated.
Plain channels of 12 um separate the columns and the rows and carry only
top wires.
A strip 42.12 um tall along the south edge holds the top logic: the
estimate register row under its pins, the dispatcher, solver and phase fit
in the middle, and the AXI4-Lite block at the west end next to its pins.
The strip takes all the height that the outline leaves below the lanes, less
a margin of 2 um north of them.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze from the areas of the routed lane, as
the run record RTL freeze gives them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lane standard cells, routed (logic, buffers, clock cells, taps)
     - 9,306 um2 (60,047 cells)
   * - lane macros
     - 5,924 um2 (four 256x128, three 32x46)
   * - lane core at 52% (cells over core less macros), 11 um wider than tall
     - 159.9 x 148.9 um, 23,821 um2
   * - lane core as built, on the site and row grid
     - 159.52 x 148.50 um, 23,688 um2, 52.4%
   * - lane die
     - 161.68 x 150.66 um, 24,358 um2
   * - top die and core
     - 692.87 x 360.18 um and 690.71 x 358.02 um, 1.92:1
   * - top strip and channels
     - 42.66 um and 11.93 um

The built lane core lies 0.4 um under the 52% outline in each direction,
because the outline follows the area of synthesis and the growth factor
before the lane is built.

The lanes close M1 to M6, M7 runs north and south, and M8 and M9 carry
power, so every signal between a lane and the top runs east and west only in
the strip and in the row channel.
The top's rows end at the strip, so that no cell stands in a channel and the
north lanes reach the strip over the south lanes on M7.

Lanes route on M1 to M6 and the top on M1 to M7, with M8 and M9 for power.
The lane grid has M1 and M2 rails with M5 and M6 straps, reaches the
macros' M4 supply pins and brings the lane's supply pins out on M6.
The core straps stand 5.4 um apart and cross each pilot memory many times,
but a 6.08 um covariance bank only once, so each bank has M5 straps of its
own every 1.35 um that feed its M4 bars along their length.
The top grid adds an M8 and M9 mesh, straps of 1.6 um every 5.4 um on
each layer, with via stacks through M7 to the lanes' M6 straps.
The static drop limit of 3% per rail is shared as 1.0% in the lane and
2.0% at the top, because the drops of the two levels add.
It is computed with 3.5 mW per 256x128 macro and 1.0 mW per 32x46 macro,
and the top takes each lane's power from the lane's own analysis.

The top is fed from flip-chip bumps in a checkerboard on a 21.6 um grid,
VDD and VSS alternating, so that each rail has a bump every 43.2 um in both
directions (128 bumps a rail on the die).
Each bump stands over an M9 strap of its own rail, and its 16 um pad meets
that strap along 16 um.
The drop analysis takes the points where the pads meet the straps as the
supplies' sources.
The lane's analysis feeds its grid at its M6 supply pins, so the two drops
add at the lane's pins.

Outline of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 repairs hold after routing on extracted wires with a margin of
3 ps instead of 15 ps before routing, and orders the scan chains by leaf
(`Hold repair`_), which took the routed lane from 9,306 um2 to about
8,790 um2 of standard cells on the release 1.1 outline, 49.6% of its core.
The outline is therefore derived again at 52% from the new growth, with the
same pins, pin order and macro arrangement, and the top follows from the
lane's size by the same rules.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - growth from synthesis with scan flip-flops to routed cells
     - 11.2%
     - 6.5%
   * - lane core
     - 159.52 x 148.50 um
     - 156.87 x 146.07 um
   * - lane die
     - 161.68 x 150.66 um, 24,358 um2
     - 159.03 x 148.23 um, 23,573 um2
   * - top core
     - 690.71 x 358.02 um
     - 680.13 x 352.62 um
   * - top die
     - 692.87 x 360.18 um, 249,559 um2
     - 682.29 x 354.78 um, 242,063 um2
   * - top strip
     - 42.66 um
     - 42.12 um

Clock structure
---------------

The top's clock tree drives the eight lane clock pins with arrivals matched
to 10 ps, and clocks the top's own registers at the lanes' internal
insertion delay, so that paths between the levels see little skew.
The lane pins and the roots of the top's register trees are reached
through the same buffers and about the same wire, and only the last part of
a register's path, its register tree, stands in for the lane's internal
tree.

The lane clock pins lie 84.1 um east of each lane's west edge, at
x = 89.3, 262.9, 436.6 and 610.3 um, on the south edge of each lane
(y = 43.7 um in the south row, 206.3 um in the north row).
The columns are 173.7 um apart and symmetric about x = 349.8 um.
The pins of columns 0 and 1 meet halfway at x = 176.1 um, and those of
columns 2 and 3 at x = 523.5 um, both inside a vertical channel.
The ``clk`` port is on the west edge at y = 2.1 um.
Horizontal top wires can run only in the strip and in the row channel,
since the lanes close M1 to M6, so a wire from a channel to a lane pin runs
up or down the channel on M7 and then along the strip or the row channel on
M6.

.. list-table:: Distribution of ``clk``
   :header-rows: 1

   * - level
     - from
     - to
     - wire
   * - root
     - ``clk`` port
     - one buffer at the port
     - short
   * - trunk
     - root
     - the centre of the strip at x = 349.8 um, through four buffers
     - 4 x 87 um east, 5 um below the lanes
   * - level 1
     - centre
     - the foot of each outer channel (x = 176.1 and 523.5 um)
     - 173.7 um
   * - foot
     - foot buffer
     - the channel node, in a clock island in the vertical channel
     - 64 um north on M7
   * - node
     - node buffer
     - the branch buffers beside it in the island
     - short
   * - branch
     - one buffer per branch at the channel node
     - a leaf buffer beside each of the four lane pins of the two columns,
       in the strip for the south lanes and in a clock island under the
       pin for the north lanes, or a register tree's leaf in the strip
     - 147 um to the south, 187 um to the north
   * - leaf
     - leaf buffer
     - the lane pin, or the register tree
     - short

Every lane pin and every register tree's leaf is reached through the same
ten buffers (``BUFx12``), and the paths differ only in their branch.
The channel node sits 20 um below the midpoint between the south and the
north leaves, so that the branches to the north lanes are 40 um longer.
The branches to the south lanes run along the top of the strip, where the
signal wires beside them add about 5 fF over their 87 um, and those to the
north lanes through the empty row channel.
The extra length of M7 makes up that load with wire of the same kind, so
that both kinds of branch scale alike between the corners.
The distribution's nets have a non-default rule of four times the spacing
on M6 and M7, and the top's clock nets are routed on M6 and M7.
Its cells are placed and fixed before the register trees are built.

The top's registers form three register trees by position: west of the
west channel node (about 200 registers), between the two channel nodes
(3,940), and east of the east node (about 30).
The west and east trees hang on branches of the two channel nodes.
The middle tree has a path of its own from the centre, with the same
buffers and lengths as the west path, and its leaf at column 1.
Each tree is built by the tree builder from the lane tree's buffers
(``BUFx8`` and ``BUFx12``) with a skew bound of 6 ps.
A short spine of ``BUFx12`` cells between each tree's leaf and the tree
brings the tree's mean arrival to the lanes' mean pin arrival plus the
lanes' internal insertion delay at both corners.
The lane's insertion delay is the mean late arrival at the lane's port
registers from its clock pin, as the lane's views give it (198.8 ps slow,
133.5 ps fast).
The number of spine buffers sets the slow corner, the wire between them
lowers the ratio between the corners and a slower threshold voltage raises
it.
The spine is sized after the tree is built, on estimated wires, by trying
the best few mixes of count, spacing and threshold voltage whole.
A tree that lies nearer its target than any spine would bring it keeps
none, since the balance stage after routing can only slow a tree.

After detailed routing the pins and trees are evened out on extracted
wires by the clock balance stage, with cells of another threshold voltage
in the same footprint, so that no wire changes.
Each lane pin's leaf and branch buffer take one of nine choices, and all
pins are brought to one arrival chosen so that the worst pin is nearest at
both corners.
Each register tree's branch buffer, leaf and spine buffers are then set
while the worse corner comes nearer to the lanes' mean pin arrival plus
insertion: a tree of four cells or fewer tries every mix, and a longer one
moves one step at a time.
A threshold-voltage step changes a buffer's delay about 2.5 times as much
at the slow corner as at the fast one, while the wire differences that it
makes up scale about 1.2 times, so the step is chosen at both corners.
The own clock check then judges the lane pins to 10 ps, every register
that talks to a lane to 10 ps of that lane's pin plus insertion, and the
mean of the port registers to 10 ps.
Within those 10 ps the pins are aimed at 2 ps of their mean, each tree's
mean at 2 ps of the target and each register at 3 ps of its tree's mean
(the tree builder's bound of 6 ps), about 7 ps in all.
A register that talks to lanes of several columns is judged by the check
against each of those lanes' pins.

With these choices the lane pins arrive about 420 ps (slow) and 295 ps
(fast) after the port, and the top's registers about 620 and 430 ps.
Up to the channel node a lane and the registers of its register tree share
their path, so only the branch, the leaf and the insertion below them
(about 280 ps slow on each side) see the derates.
Registers of the middle tree part from every lane at the centre of the
strip.
The global router's estimate of these nets is 100 to 170 ps slower than
their routed and extracted wires, so the clock is judged after the tree
on placement estimates and after routing on extracted wires, and the
figures after global routing are recorded but not used.

The ``axil_clk`` registers sit at the west end of the strip.
Their clock follows the path of the west register tree with a buffer
beside each ``clk`` buffer, 4.3 um below it in the strip and in the same
clock island in the channel, and then a register tree and spine of their
own.
The two clocks therefore reach their registers at about the same time at
both corners, which ``shift`` mode needs, where one tester clock drives
both ports and the budgets count from the mean register arrival.
The two paths share no cell, so paths between the two clocks see the
derates over the whole insertion (about 60 ps of setup at the slow corner
and 40 ps of hold at the fast one); hold repair covers them, and the scan
chains change clock through a lockup latch.

The top has no memories.
The clock islands are rows in the channels: twelve under each north lane's
pin and twelve in each outer vertical channel at the node's height.
They get rails while the power grid is built, and come back with taps when
the clock tree is built, so that placement puts nothing else there.
The ``dwell`` revision adds no flip-flop and leaves every clock cell and
clock net of the base in place.

Lane clock
~~~~~~~~~~

The lane's tree is built by the tree builder from ``BUFx8`` and ``BUFx12``
cells with a skew bound of 25 ps, and the port registers have a branch of
their own, fed from the net of the main tree at which they come to the
mean arrival of the other registers at both corners.

The clock pin of a memory draws its internal power on every edge, whether
or not the memory is enabled, and the memories are idle most of the time
(the covariance banks are used while the pilots of a beam-layer arrive and
while the solver reads them, the pilot buffer once for four pilots and
once for each word that the output path reads).
Each memory is therefore clocked through its own clock gate, enabled by the
access of that cycle: a pilot-buffer macro by its chip enable, and a
covariance bank by its read or write enable, with one gate for both of the
bank's clock pins, because the accumulate loop runs from the read port to
the write port and must see no skew between them.
The gate's test enable is ``test_mode``, so every memory is clocked in
``shift`` mode.
The tree builder would give the memories a tree of their own, clocked well
ahead of the registers, so their clock pins are held off the tree while it
is built.
Afterwards each gate moves up two levels, beside the buffer that feeds the
leaf buffer that clocked it, and each memory pin gets a ``BUFx8`` of its own
beside it, fed from the gate.
The gate and that buffer then stand in for the two buffers above the
registers, and the memories are clocked 8 to 21 ps after the mean register
arrival at the slow corner and 1 to 11 ps at the fast one (release 1.1: 11
to 21 ps and 7 to 17 ps).
In the synthesized lane a pilot-buffer macro's enable comes from registers
through three or four gates.
A bank's enable comes through five, because its read enable holds the
forward match, a compare of two 5-bit subband numbers.

Hold repair
~~~~~~~~~~~

Hold is repaired at both corners in three steps.
After the tree, on the placement estimate of the wires, and after global
routing, on the global routes, ends that miss hold get buffers with no
margin.
At the top, the global routes put the distribution's arrivals 100 to
170 ps later than its extracted wires, so hold is not repaired there, and
the placement estimate, which tracks the extracted clock, serves instead.
After detailed routing each level is extracted, and the ends that miss the
routed hold margin get buffers, whose nets alone are routed again, with the
clock cells held in place.
The level is extracted again after each pass, up to three passes, and hold
repair may not break setup.

The routed hold margin covers what the flow's own extraction misses
against sign-off's.
On the routed layouts of release 1.1 the flow's final report gave hold
slack 2.5 ps (lane) and 2.6 ps (top) above sign-off's at the fast corner.
End by end, on a routed lane of release 1.2, sign-off's hold slack lay at
most 2.8 ps under the flow's over the ends within 20 ps of a miss at the
fast corner, in both modes, and no end came within 20 ps at the slow
corner, so the margin is 3 ps.
No margin is kept before routing, because the estimate there misses the
extracted hold slack by up to 28 ps at one end in a hundred (median 0 ps,
measured by ``flow/scripts/hold_estimate.tcl`` on the routed lane of
release 1.1), which no fixed margin covers without padding every other
end; the routed step repairs those ends on their real wires.
Release 1.1 kept 15 ps of hold margin before routing, which took 7,394
hold buffers in the lane and 4,020 at the top.

Budgets
-------

Every path that crosses a lane edge runs from a register on one level to a
register on the other, and both ends are clocked at about the same time
(`Clock structure`_).
Port budgets count from the mean clock arrival at the port registers.
The insertion delays therefore cancel, and the 909 ps period is shared
between the two levels.
The setup uncertainty of 27 ps is taken once, on the lane side.

.. list-table:: Lane edge, per 909 ps cycle
   :header-rows: 1

   * - share
     - ps
     - covers
   * - top
     - 580
     - clock to output of the top register, the buffered wire between the
       strip and the lane pin, and the setup of the top register
   * - lane
     - 302
     - the port buffer, the wire between the south edge and the lane's port
       register, and its setup or clock to output
   * - uncertainty
     - 27
     -

The lane's constraints therefore carry an input and an output delay of
580 ps on every data port, with a minimum of 0 ps.

The top's share follows from its longest wires.
A scan flip-flop gives its output about 55 ps after the clock at the slow
corner, and a buffered wire on M5 to M7 costs about 0.5 ps per um there.
The dispatcher, solver and phase fit sit in the middle of the strip, and
the farthest lane pin they drive is that of lane 4, about 300 um west and
200 um north, or 250 ps of wire.
Because the estimate register row spans the whole south edge, the longest
estimate wire runs from lane 4 to the east end of the strip, about 750 um
or 375 ps.
With 5% derate, 20 ps of skew between the levels and a register setup of
about 60 ps, that path needs about 530 ps of the top's 580 ps.

The lane's share covers short paths only.
Its pins stand on its south edge, next to the port registers, and a port
path holds the port buffer and a short wire.
At placement the longest of them took 167 ps of the 302 ps.

In ``shift`` mode the tester takes 2 ns of the 10 ns period at every port of
both levels.
The AXI4-Lite outputs then count from the mean arrival of the ``clk``
registers, which the derates put about 40 ps after the early arrival of the
``axil_clk`` registers at the fast corner, so the flow also holds these
outputs to that reference for hold.

At the top's own ports the top takes what the outside budget leaves of each
period.

.. list-table:: Top ports
   :header-rows: 1

   * - ports
     - clock
     - outside, ps
     - inside, ps
   * - ``pil_data``, ``pil_valid``
     - ``clk``
     - 360
     - 522
   * - ``dsc_data``, ``dsc_valid``
     - ``clk``
     - 410
     - 472
   * - ``pil_ready``, ``dsc_ready``, ``est_data``, ``est_valid``
     - ``clk``
     - 340
     - 542
   * - AXI4-Lite inputs and outputs
     - ``axil_clk``
     - 900
     - 891

Phase fit arithmetic
--------------------

The fit first finds the phase of each symbol sum C = x + jy as a 16-bit
fraction of a turn, by CORDIC vectoring:

1. A sum with x < 0 is negated and its angle starts at half a turn,
   otherwise at zero.
2. Both parts are shifted left until the leading one of \|x\| OR \|y\| is
   at bit 25. A sum of zero has phase 0.
3. Eighteen iterations i = 0 to 17 follow on 29-bit signed parts.
   When y >= 0, x becomes x + (y >>> i), y becomes y - (x >>> i) and A_i is
   added to the angle, otherwise all three signs are reversed. Each
   iteration uses the values before it.
4. The angle is held modulo one turn in units of 2^-22 turn, and the phase
   is (angle + 32) >> 6, modulo 65536.

Because of the shift in step 2 the phase is accurate to about 0.6 units
of 2^-16 turn at every magnitude of the sum.

.. list-table:: A_i = round(atan(2^-i) x 2^22 / 2 pi)
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - A_i
     - 524288
     - 309505
     - 163534
     - 83012
     - 41667
     - 20854
     - 10430
     - 5215
     - 2608
   * - i
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - A_i
     - 1304
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

The present symbols, taken in the order m = 0 to 2, give the phases
t1, t2, t3 at slot positions l1, l2, l3.
The phase steps t2 - t1 and t3 - t2 are taken modulo 65536 and read as
signed 16-bit values, which wraps each step to half a turn.
A difference of two positions is taken modulo 16, and its reciprocal comes
from the table R(d) = round(65536 / d) for d = 1 to 15, with R(0) = 0.
The model then follows from these rules, in which ``>>>`` rounds towards
minus infinity:

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - unit
   * - slopes
     - s1 = ((t2 - t1) R(l2 - l1) + 2^11) >>> 12,
       s2 = ((t3 - t2) R(l3 - l2) + 2^11) >>> 12
     - 2^-20 turn per symbol
   * - curvature
     - q = ((s2 - s1) R(l3 - l1) + 2^15) >>> 16
     - 2^-20 turn per symbol squared
   * - c
     - q saturated to -32768 to 32767
     - 2^-20 turn
   * - b
     - (s1 - c (l1 + l2) + 8) >>> 4, modulo 65536
     - 2^-16 turn
   * - a
     - t1 - b l1 - ((c l1 l1) >>> 4), modulo 65536
     - 2^-16 turn

With fewer than three present symbols c is 0, and with fewer than two s1
is 0 as well, so b is 0.
With no present symbol a is 0 too.
The model passes exactly through t1 at l1, and equal phases give
b = c = 0 exactly.
Positions that do not increase, which only an invalid descriptor gives,
still yield a defined model.

Solver arithmetic
-----------------

The solver normalizes the bins of a subband, factors the loaded matrix as
A = L D L^H, solves for the integer target positions t0 down to 0 and builds
every tap set from those solutions.
Words are two's complement in units of 2^-15 of the normalized r(0), except
where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - unit
   * - gain g
     - 16 unsigned
     - 2^-14
   * - lag 1 scaled by g
     - 25
     - units of the bins
   * - normalized lags n(k) and n'(1), q, matrix entries M, pivots d_j, factor L
     - 18
     - 2^-15
   * - magnitudes X and Y of the parts of n'(1)
     - 18 unsigned
     - 2^-15
   * - right-hand sides and solutions B
     - 20
     - 2^-15
   * - reciprocal mantissa y_j and exponent p_j
     - 17 unsigned, 5
     - the reciprocal of d_j 2^-15 is y_j 2^(-2-p_j)
   * - taps
     - 16
     - 2^-14

**Gain.** The solver keeps the ``nprb`` of the last descriptor that
the dispatcher passed to each lane.
This is the clamped value (0 taken as 1, values above 106 as 106), the
same that the lane works with.
At the grant it latches the granted lane's ``nprb`` and forms w and the
pilot count of the last subband from it and S, so that every subband has
its pilot count n of `Solve`_.
The count must be latched at the grant and not read later.
A lane takes its next descriptor only after the last covariance read of
the beam-layer in its solve slot (`Cycle timing`_), which can be before the
last subband is scaled.
The gain of a subband is

  g = round(2^14 n / (n - 1)) for n = 2 to 15, and g = 2^14 otherwise.

Each part x of the bin of lag 1 is scaled to floor((x g + 2^13) / 2^14)
for n'(1).
The other lags, and lag 1 of the matrix, are not scaled.

**Normalization.** With e the position of the leading one of r(0) (the real
part of bin 0), r(0), every part of every bin and the scaled lag 1 are shifted left by
15 - e, or right by e - 15 rounding towards minus infinity, and saturated to
18 bits.
This gives n(0) in [2^15, 2^16), n(k) from the bins and n'(1) from lag 1
scaled by g.
A subband with r(0) <= 0 is empty.
The loaded diagonal is n(0) + (n(0) >>> ``load_shift``) and the pivot
threshold is n(0) >>> ``pivot_shift``.

**Signal covariance.** q(0) = min(n(0), X + ((3 Y) >> 3)), where X and Y are
the larger and the smaller of abs(Re n'(1)) and abs(Im n'(1)), taken as 18-bit
unsigned values, so abs(-2^17) = 2^17 (a 2-pilot subband reaches -2^17 with
r(0) = 1 and r(1) = -2).
The sum has 20 bits, and q(0) lies in [0, n(0)].
When both parts of the bin r(1), before scaling, are zero, q(0) is n(0).
q(k) = n(k) for k = 1 to ``TAPS`` - 1, and q(-k) = conj(q(k)), where negating
-2^17 gives 2^17 - 1.

**Products.** Every step forms round((c 2^s - a b) / 2^s) from the exact
product, rounding half up, and saturates it to the width of its result.
An update has s = 15.
A multiplication by a reciprocal has c = 0, takes -y_j for a and has
s = 2 + p_j.

**Factorization.** M starts with the loaded diagonal and M_ik = n(i - k)
below it.
For j = 0 to ``TAPS`` - 1 in turn:

1. d_j = M_jj. The subband fails when d_j is below the threshold.
2. The reciprocal (y_j, p_j) of d_j is formed.
3. L_ij = M_ij / d_j for i > j.
4. M_ik = M_ik - L_ij conj(M_kj) for j < k <= i, real on the diagonal.

**Reciprocal.** For d > 0, p is the position of its leading one and
m = d 2^(16-p), so 2^16 <= m < 2^17.
Bits 15 to 9 of m select the seed y0 = round(2^26 / (2^16 + 2^9 i + 2^8))
of a 128-entry table, and one Newton step gives

  y = y0 2^7 + floor(y0 (2^26 - m y0) / 2^19),

clamped to [2^16, 2^17 - 1].
Its relative error is below 2^-15.
A pivot d <= 0 is taken as m = 2^16, p = 0, and fails the threshold.

**Solutions.** The solver solves the positions t_r = t0 - r for
r = 0 to t0, with t0 = floor((``TAPS`` - 1) / 2), so 1 and 0 at
``TAPS`` = 3.
Vector r starts as B_ir = q(i - t_r) and is solved in place:

1. For j = 0 to ``TAPS`` - 1: B_ir = B_ir - L_ij B_jr for i > j, then
   B_jr = B_jr / d_j.
2. For k = ``TAPS`` - 1 down to 1: B_ir = B_ir - conj(L_ki) B_kr for i < k.

The result is x(t_r)_i = B_ir.

**Tap sets.** For an integer position t <= t0 the taps are
c(t) = conj(x(t)).
For t > t0 they are the solution of position ``TAPS`` - 1 - t read
backwards, c(t)_i = x(``TAPS`` - 1 - t)_(``TAPS`` - 1 - i), because a Hermitian
Toeplitz matrix is persymmetric.
A half position below ``TAPS`` - 1 is the mean of its neighbours,
c(n + 1/2) = (c(n) + c(n + 1)) / 2.
This is exact, because b is linear in q and each half lag of `Solve`_ is the
mean of its neighbours.
Each part of tap i of window position u is then

  floor((c(floor(u / 2))_i + c(ceil(u / 2))_i + 2) / 4)  for u < 2 ``TAPS`` - 1,

  floor((3 c(``TAPS`` - 1)_i - c(``TAPS`` - 2)_i + 2) / 4)  for u = 2 ``TAPS`` - 1,

saturated to 16 bits.
Both forms take the solutions in units of 2^-15 and round the same way.
A subband that `Solve`_ leaves unsolved (empty, with a bin at the end of
its range, or with a pivot below the threshold) writes the interpolation
taps instead.
The test of the range reads the bins as they arrive, before normalization.

**Multiply unit.** The factorization and the substitution run as two
sequences, each in the order given above, that share one complex multiply
unit and one reciprocal unit.
An operation issues as soon as its operands have been written, and the
factorization issues first when both sequences are ready.
A product can be read 4 cycles after it issues and a reciprocal 3 cycles
after its pivot is final.
Every product of the factorization saturates to 18 bits and every product
of the substitution to 20 bits.
At ``TAPS`` = 3 the solve takes 40 cycles.

**Schedule.** The solver serves one subband per slot of 80 cycles.
Slot cycle 0 of subband 0 is the cycle of ``slv_grant``, and the cycles
below are the same at the solver and at the lane pins.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - ``slv_grant``, when the solver is free
     - 3 after ``slv_req`` rises at the lane pin
   * - ``slv_rd`` of subband s
     - slot cycle 1
   * - bin of lag k at the solver
     - slot cycle 5 + k
   * - solve
     - slot cycles 11 to 50
   * - tap writes, one set per cycle
     - from slot cycle 75
   * - ``slv_done``
     - 80 S - 1 after ``slv_grant``
   * - next ``slv_grant``
     - from 80 S after ``slv_grant``

A subband writes sets 2s and 2s + 1, then the lower edge sets in subband 0
or the upper edge sets in subband S - 1, in increasing order.
The writes start in a fixed slot cycle, chosen so that the subband with the
most edge sets writes its last set in the last cycle but one of the slot
(slot cycle 78).
The first write must come at least two cycles after the last solve cycle,
and at ``TAPS`` = 3 and 4 it comes later than that, so the write cycles do
not move when the solve time changes.
The solve time that ``SOLVE_MAX`` holds is the slot cycle of a subband's
last tap write, which counts its read cycle as 1.
It is 76 for a subband without edge sets and 78 for subbands 0 and S - 1.
Requests are queued as given in `Cycle timing`_.
The solver collects the lags of a subband over ``TAPS`` cycles, scales
lag 1 by g in the cycle after its arrival and normalizes the lags one
cycle after the last has arrived and been scaled, so the solve starts in
slot cycle ``TAPS`` + 8.
At ``TAPS`` = 4 the solve takes 59 cycles (slot cycles 12 to 70) and the
writes start at slot cycle 73.
At ``TAPS`` = 5 the solve of 113 cycles takes slot cycles 13 to 125, so the
first write cannot come before slot cycle 127.
The slot then grows to 134 cycles, beyond the 80-cycle budget, so that the
six writes of subbands 0 and S - 1 take slot cycles 127 to 132 and
``SOLVE_MAX`` reads 132.

Output arithmetic
-----------------

The output path reads each DMRS symbol's pilots through a window of two
pilot-buffer words (eight pilots) per symbol, held in flip-flops.
Words hold four pilots, pilot 4q + i in bits 32i + 31 to 32i, and symbol m
starts at word 160 m of its side.
Before the first subcarrier the path reads word 0 of every present symbol.
When ws(k) enters a new word, the lower held word is dropped and word
floor(ws / 4) + 1 is read, one read per present symbol, so a beam-layer of
P pilots costs about P / 4 + 1 reads per symbol.
The FIR takes pilots ws to ws + ``TAPS`` - 1 from the held words, and the tap
set of the subcarrier is read once and held for its N FIR values.

Phases index a quarter-wave table of 257 entries,

  T[i] = round(2^14 sin(2 pi i / 1024)),  i = 0 to 256,

which therefore resolves 1024 steps per turn.
A 16-bit phase phi is rounded to p = ((phi + 32) >> 6) mod 1024, and with
quadrant q = p >> 8 and offset o = p mod 256 the phasor is

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - T[256 - o]
     - T[o]
   * - 1
     - -T[o]
     - T[256 - o]
   * - 2
     - -T[256 - o]
     - -T[o]
   * - 3
     - T[o]
     - -T[256 - o]

Both parts are signed 16-bit values in units of 2^-14, so a phase of zero
and every quarter turn give an exact unit phasor.
The derotation phasor of DMRS symbol m is D_m = cos(phi(l_m)) - j sin(phi(l_m))
in this form, and the rotation phasor of data symbol l is
R(l) = cos(phi(l)) + j sin(phi(l)).

The data symbols of a subcarrier are the first 14 - N values of 0 to 15
that are not the position of a present DMRS symbol, in increasing order.
For a valid descriptor these are the slot's data symbols.
For data symbol l, let e be the number of present DMRS symbols with
l_m < l.
When 0 < e < N the symbol lies between a = e - 1 and b = e, and its weights
in units of 2^-14 are

  w_b = min((l - l_a) x Rcp[l_b - l_a], 2^14),  w_a = 2^14 - w_b,

with both differences taken modulo 16 and the reciprocal table
Rcp[d] = round(2^14 / d) for d = 2 to 15, Rcp[1] = 2^14 and Rcp[0] = 0.
Otherwise the nearest DMRS symbol a = b (0 when e = 0, N - 1 when e = N)
takes w_a = 2^14 and w_b = 0.

Weights and derotation combine into one complex coefficient per DMRS symbol,
so that no extra pipeline stage is needed between the FIR and the time
weighting:

  alpha_m = (w_m x D_m + 2^13) >> 14,

rounded separately in each part to signed 16 bits.
The weighted value is

  v = (alpha_a x f_a + alpha_b x f_b + 2^13) >> 14,

with full-precision complex products and sums, again per part.
v is 19 + 19 bits and needs no saturation, because the weights add up to one
and the FIR values are 18 + 18 bits.
The estimate is

  e = sat16((v x R(l) + 2^13) >> 14),

per part, where sat16 clips to -32768 to 32767.
All shifts are arithmetic, and each rounding adds 2^13 and rounds towards
minus infinity.
The tables T and Rcp are the same in the reference model and the RTL, and a
model test compares them.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - FIR value f_m
     - 18 + 18 bits, units of the pilots
   * - phasors D_m, R(l)
     - 16 + 16 bits, 2^-14
   * - weights w_a, w_b
     - 15 bits unsigned, 2^-14, 0 to 2^14
   * - coefficients alpha_a, alpha_b
     - 16 + 16 bits, 2^-14
   * - weighted value v
     - 19 + 19 bits, units of the pilots
   * - estimate
     - 16 + 16 bits, I in bits 15:0

Cycle timing
------------

Because the control path is fixed to the cycle, the reference model
predicts every lane's estimate port exactly.
Cycles are numbered as in Verification, Cycle numbering.
The data inputs that the lanes share (Interface, Lane ports) leave one
register of the top that drives the pins of all eight lanes.
The one-cycle strobes (``dsc_valid``, ``pil_valid``, ``slv_rd``, ``slv_wr``,
``fit_wr``), ``slv_grant`` and ``slv_done`` come from one register per
lane.
The lane outputs reach the solver and the phase fit through one register of
the top.
The estimates pass the lane's output register and the top's estimate row.

After reset the blocks leave reset in this order:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 1
     - the synchronized ``rst_n`` reads high
   * - 2
     - the top's registered reset copy reads high
   * - 3
     - the lanes' retimed copy reads high, and the banks start to clear
   * - 36
     - ``cov_clearing`` reads low
   * - 40
     - first cycle in which ``dsc_ready`` can be high

When ``rst_n`` asserts in cycle c, ``pil_ready`` and ``dsc_ready`` are low
from cycle c + 1 and ``est_valid`` from cycle c + 2.

The fixed latencies of one beam-layer, with S subbands, K subcarriers and
N DMRS symbols, are:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - descriptor taken at the port
     - the lane starts its intake (``in_start``)
     - 2
   * - pilot taken at the port
     - its LS estimate (``ls_valid``)
     - 3
   * - last LS estimate (``ls_last``)
     - beam-layer drained, banks and symbol sums final
     - 5
   * - ``slv_req`` rising at the lane pin
     - ``slv_grant`` at the lane pin, solver idle
     - 3
   * - ``slv_grant``
     - ``slv_rd`` of subband s
     - 80 s + 1
   * - ``slv_rd`` at the lane pin
     - bin of lag k on ``slv_cov`` at the lane pin
     - 3 + k
   * - ``slv_grant`` at the lane pin
     - sum of DMRS symbol m on ``fit_sum`` at the lane pin
     - 3 + m
   * - ``slv_grant`` at the lane pin
     - ``fit_wr`` at the lane pin
     - 87
   * - ``slv_grant``
     - ``slv_done``
     - 80 S - 1
   * - ``slv_done`` at the lane pin
     - ``out_start``
     - 2
   * - ``out_start``
     - first estimate at the port
     - 19
   * - ``out_start``
     - ``out_taps_done``
     - 8 + (K - 1)(14 - N)
   * - last ``slv_rd`` of a beam-layer at the lane pin
     - ``dsc_ready`` for that lane's next beam-layer
     - 5

The lane control holds one beam-layer in each of three slots: intake, solve
and output.
The cycle model steps the registers of the dispatcher, the lane control and
the solver's arbiter by these rules:

- Descriptor i goes to lane i mod 8.
  ``dsc_ready`` is high in cycle c when no descriptor was taken in c - 1,
  every pilot of the previous descriptor was taken by cycle c - 1, and the
  lane's ready condition held in cycle c - 3.
  The three cycles are the lane's status register, the dispatcher's copy of
  it and ``dsc_ready`` itself.
- ``pil_ready`` is high from the cycle after a descriptor is taken until the
  cycle in which its last pilot is taken.
- The ready condition of a lane holds when its banks are clean, its intake
  slot is empty and the pilot-buffer side for the next beam-layer is free.
  The banks are clean from the cycle after ``cov_clearing`` falls, and from
  two cycles after the last ``slv_rd`` of the previous beam-layer reaches the
  lane pin, until the next intake starts.
  A side is free from the cycle after the ``out_taps_done`` of the beam-layer
  that last used it.
- A drained beam-layer moves into the solve slot in the first cycle in which
  that slot is empty, which is two cycles after ``slv_done`` of the previous
  beam-layer reaches the lane pin, and the slot is full from the cycle after
  the move.
- The lane's request register sets one cycle after the first cycle in which
  the solve slot is full and the previous beam-layer's ``out_taps_done`` has
  been seen, which it is from the cycle after that pulse.
  ``slv_req`` follows at the lane pin one cycle later.
  At the lane pin it falls three cycles after ``slv_grant``.
- The solver queues requests in the order in which ``slv_req`` rises, lanes
  of one cycle lowest first, and serves one lane for all S subbands.
  A request that rises in cycle r is granted in
  max(r + 3, g + 80 S'), where g and S' are the grant and subband count of
  the beam-layer served before.
- The output starts two cycles after ``slv_done`` and sends its estimates on
  consecutive cycles, so ``est_valid`` of the lane is high for
  K (14 - N) cycles from 19 cycles after ``out_start``.

In the sustained workload the solver is never idle, and every lane repeats
at the interval derived in `Throughput`_.

Dwell revision
--------------

The block is delivered in two revisions, ``base`` and ``dwell``.
Everything above describes both, except where this section changes it.
In the ``dwell`` revision a DMRS symbol that the beam-hopping schedule
places in a dwell transition is left out of the covariance and out of the
phase fit.

Descriptor bit 22 + m (``dwell``, Interface, Allocation descriptor) marks
DMRS symbol m, for m = 0 to 2.
A mark applies only to a present symbol, that is m below ``dmrs_count``
after ``dmrs_count`` of 0 is taken as 1, and the bits of absent symbols
have no effect.
The base revision ignores all three bits.
A present symbol without a mark is used by the fit.
Present keeps the meaning above everywhere, `Output arithmetic`_ included,
except in `Phase fit`_ and `Phase fit arithmetic`_, where a present symbol
is one whose fit flag is set, so in this revision a symbol used by the fit.

.. list-table:: Effect of a marked symbol
   :header-rows: 1

   * - function
     - marked symbol
   * - pilot port, pilot count, LS estimate, pilot buffer
     - as in the base revision
   * - covariance
     - adds no product to any bin, and the products of the other symbols
       are added as in the base revision
   * - symbol sum C_m
     - formed and sent on ``fit_sum`` as in the base revision
   * - phase fit
     - the symbol is not used, so its fit flag is
       (m < ``dmrs_count``) and not ``dwell`` bit m
   * - frequency FIR, time weighting, rotation
     - as in the base revision, so the symbol stays a DMRS symbol whose
       FIR value f_m is de-rotated at phi(l_m) and weighted like the others
   * - estimates
     - the same 12 x ``nprb`` x (14 - N) estimates in the same order and
       cycles, rotated by the model of the unmarked symbols
   * - ``sts_sat`` and ``SAT_FLAGS``
     - set only by the sums of unmarked symbols

N in this table is still the descriptor's ``dmrs_count``.
A marked symbol, like every DMRS symbol, has no estimates of its own, and
the data symbols around it are estimated as in the base revision with the taps and
the phase model of the unmarked symbols.
No cycle figure of `Cycle timing`_ changes, because a marked pilot still
takes its cycle in the intake, the pilot buffer and the covariance pipeline.

**Every symbol marked.**
The banks receive nothing, so every bin of the beam-layer reads zero.
Each subband then has r(0) = 0, and the solver writes the interpolation
taps of `Solve`_ into every tap set, the edge sets included.
No fit flag is set, so the model is zero (a = b = c = 0) and every
derotation and rotation phasor is the unit phasor.
The estimates are the FIR values of the interpolation taps, weighted in
time as usual.

**A subband without pilots.**
Every used subband holds at least one pilot of each symbol, so a subband
is left without pilots only when every present symbol is marked.
It is then empty by the rule of `Solver arithmetic`_ (r(0) <= 0) and gets the
interpolation taps.
Every other subband keeps the rules of the base revision, q(0) = r(0) in a
subband of one pilot included.

**One unmarked symbol.**
The bins hold the products of that symbol alone, and the model is its phase
with b = c = 0.
Every phasor is then the same, so the time weighting interpolates the FIR
values without Doppler correction.
With two unmarked symbols the model is the line through them.
With only symbol 0 of three marked, symbol 1 is the first symbol used by
the fit, and the model passes exactly through its phase at ``dmrs_pos1``.

**Doppler range.**
The fit wraps each phase step between consecutive used symbols to half a
turn (`Phase fit arithmetic`_).
A residual Doppler f_D turns the phase by f_D x d x T between used symbols
d slot symbols apart, with T = 1/14 ms, so the fit resolves it only while
that step is below half a turn:

  abs(f_D) < 1 / (2 x d x T) = 7000 / d Hz, or 1 / (2 x d) turn per symbol,

where d is the largest gap between consecutive used symbols.
With a drift rate the same bound holds for each step of the true phase.
Beyond it the step wraps, the slope b aliases, often with the wrong sign,
and data symbols away from the used ones are rotated by the wrong phase.
With one used symbol b is 0 and no Doppler is corrected.
Marks change d, so they change the range.

.. list-table:: Doppler range with DMRS symbols at 2, 7 and 11
   :header-rows: 1

   * - ``dwell`` (bit 2 first)
     - used positions
     - d
     - limit
   * - 000
     - 2, 7, 11
     - 5
     - 1,400 Hz (0.1 turn per symbol)
   * - 001
     - 7, 11
     - 4
     - 1,750 Hz
   * - 010
     - 2, 11
     - 9
     - 778 Hz (1/18 turn per symbol)
   * - 100
     - 2, 7
     - 5
     - 1,400 Hz

At 0.07 turn per symbol (980 Hz) with the middle symbol marked, the step
from position 2 to 11 is 0.63 turn, which the fit reads as -0.37 turn, so
b comes out as -0.041 turn per symbol where the base revision resolves it.
The model tests of the revision run each two-symbol row at 0.95 and 1.05 of
its limit, and keep the cases at 1.05 as expected failures.

**Clearing (design review R5).**
The solver clears each bin as it reads it, and the lane clears every bin
after reset, so the banks start every beam-layer at zero whichever symbols
are marked.
The symbol sums are cleared when the intake of a beam-layer starts.
A marked symbol 0, or a beam-layer with every symbol marked, therefore
leaves nothing of an earlier beam-layer in the bins, the sums or the model.
The zero model and the interpolation taps of an empty subband are rules of
the base revision, but the marks give the fit flag sets that the base
revision never gives it.
Written with bit 2 first, the base gives only 001, 011 and 111, and the
marks add 000, 010, 100, 101 and 110.
The phase fit is the same RTL in both revisions, and its unit testbench
must compare it with the model on all eight flag sets, on the DMRS
positions of single-symbol PUSCH configurations of up to three symbols.
The revision's top-level tests must include a beam-layer with every symbol
marked, one with symbol 0 of three marked, one with the middle symbol of
three marked, one with the last symbol marked, one with marks on absent
symbols, and a beam-layer on the same lane after each.

**Implementation.**
For the intake the lane's descriptor register holds the three bits until
the lane takes its next descriptor, which is after the intake has ended.
The bit of the symbol that the intake reports with each LS estimate
(``ls_sym``) is its skip flag, and the covariance takes a skipped estimate
as an empty slot of its pipeline.
Its forward select, bank select and write enable are decided a cycle ahead
of the accumulation loop from that slot's valid, so they neither select
nor write it, and the one-cycle path of `Covariance loop budget`_ gains no
gate.
The pilot history still shifts, which is harmless because the offset of
the next symbol's first pilot is 0 and the rule o(j) >= k holds back its
lag products until the history holds its own pilots.

The fit's marks do not come from the descriptor register, because it can
already hold the next beam-layer's descriptor while this one is solved.
When a beam-layer leaves the intake, the lane copies its presence flags,
positions and marks into its solve slot, and drives ``fit_present``,
``fit_pos`` and ``fit_dwell`` from that copy through one register.
At the lane pins the three fields are therefore stable from the cycle
before ``slv_req`` rises to the third cycle after ``slv_done``.
At the top the presence flags of each lane are masked with its
``fit_dwell`` bits as they enter the register that carries them to the
phase fit.
The change adds no flip-flop, about five gates in the lane (the symbol
select of the skip flag and its gate on the first valid of the covariance)
and one gate for each of the 24 presence flags at the top.
It is made on the routed databases of the base revision, whose clock tree,
macros, pins and lane outline are frozen.
The patch is the difference between the base's synthesized netlist and the
changed RTL's, endpoint by endpoint, except in units whose RTL the change
leaves as it is (every unit but the top's own logic, and in the lane every
unit but the covariance), which keep the base's logic wherever the two
syntheses encode their registers differently.
New gates take their inputs from the nearest buffered copy of each base
signal, the changed nets are repaired for slew and load, and the hold of
the paths that end on a changed net is repaired on extracted wires with a
margin of 10 ps, with every base cell and net held.
Sign-off compares the layout with the base's synthesized netlist and the
patch, and the equivalence checker proves it equal to the changed RTL.
