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
     - mixed allocations from 1 to 106 PRBs, one to three DMRS symbols, a one-symbol beam-layer after a three-symbol one on the same lane, the cover code, pilots near full scale that saturate the covariance sums, gaps between pilots and between descriptors
   * - ``small``
     - a few short beam-layers on every lane, for the reset and register runs
