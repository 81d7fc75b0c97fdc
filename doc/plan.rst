Channel estimator specification
===============================

The channel estimator sits in the PUSCH receiver of a regenerative satellite
gNB, between the RE demapper and the equalizer.
It forms a least-squares (LS) estimate from every DMRS pilot of a beam-layer,
filters the estimates in frequency with Wiener taps solved per subband,
interpolates them in time with a per-beam-layer phase model, and emits one
estimate per data resource element.
The block is built in ASAP7 for a 909 ps core clock.

This document is the specification.
Ports, registers and formats are in the interface document
(Interface), which this one does not repeat.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``TAPS``
     - 4 (3 to 5)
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

The pilots arrive descrambled, so the LS estimate of pilot j of a symbol is
the pilot itself, negated when ``occ`` is set and j is odd.
Negation saturates, so -32768 becomes 32767.
The estimate h is 16 + 16 bits.

Covariance
----------

Bank k (k = 0 to ``TAPS`` - 1) holds 32 complex bins of 23 + 23 bits.
For every pilot j of every DMRS symbol, and every lag k with j - k >= 0,
the product

  p = h[j] x conj(h[j-k])

(both pilots of the same symbol) is formed with full precision,
``p.re = hI[j] hI[j-k] + hQ[j] hQ[j-k]`` and
``p.im = hQ[j] hI[j-k] - hI[j] hQ[j-k]``, each component is shifted right
arithmetically by 12 bits (floor), and the result is added to bin s(j) of
bank k.
Each component of the sum saturates to the signed 23-bit range
[-4194304, 4194303].
Pilots are accumulated in arrival order.
The banks start every beam-layer at zero: the solver clears each bin when it
reads it, and after reset the lane clears every bin before it takes its
first descriptor.

The write of one pilot's sum and the read for the next pilot of the same bin
meet in one cycle, so the lane forwards its last sum.
The loop from the bank's read data or the forward register, through the
operand select, the add and the saturation, to the bank's write data and the
forward register, closes in one cycle.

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
u0 = 2 floor((``TAPS`` - 1) / 2): u0 for a subcarrier on a pilot and u0 + 1
for one between two pilots.
Other values of u occur only in the clamped windows at the two ends of the
allocation.

The lane stores 64 + 2 (``TAPS`` - 1) tap sets, 70 at ``TAPS`` = 4:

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

  A[i][j] = r(i - j) for i, j = 0 to ``TAPS`` - 1,  r(-k) = conj(r(k)),

from the subband's bins r(k), with diagonal loading r(0) >> ``load_shift``
added to the diagonal (``load_shift`` from the register ``SOLVER_CFG``,
default 6).
It factors A once and solves A x = b once for each target position t = u/2
that the subband needs (both centred positions always, and the edge
positions in subbands 0 and S - 1), with

  b_i = q(i - t),

where q is the covariance of the signal without noise:

- q(0) = min(r(0), |r(1)|), with |z| taken as max(|re|, |im|) + 3/8 min(|re|, |im|),
  because the measured r(0) holds the noise power and r(1) does not;
- q(k) = r(k) for k = 1 to ``TAPS`` - 1, and q(-tau) = conj(q(tau));
- q(k + 1/2) = (q(k) + q(k + 1)) / 2 for k = 0 to ``TAPS`` - 2;
- q(``TAPS`` - 1/2) = q(``TAPS`` - 1) + (q(``TAPS`` - 1) - q(``TAPS`` - 2)) / 2.

The taps are c = conj(x).
When r(0) is zero (an empty subband), or when a pivot of the factorization
is below r(0) >> ``pivot_shift`` (default 8), the solver writes the
interpolation taps instead: for an integer t, 1 on pilot t; for a half t
below ``TAPS`` - 1, one half on each neighbour; for t = ``TAPS`` - 1/2,
-1/2 on pilot ``TAPS`` - 2 and 3/2 on pilot ``TAPS`` - 1.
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

Phase fit arithmetic
--------------------

(to be completed with the unit)

Solver arithmetic
-----------------

(to be completed with the unit)

Output arithmetic
-----------------

(to be completed with the unit)

Cycle timing
------------

(to be completed with the control units)
