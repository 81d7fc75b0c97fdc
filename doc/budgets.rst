Budgets
-------

Every path that crosses a lane edge runs from a register on one level to a
register on the other, and both ends are clocked at about the same time,
because the top's tree clocks its own registers at the lanes' insertion
delay.
Port budgets count from the mean clock arrival at the registers, so the
insertion delays cancel and the 909 ps period is shared between the two
levels.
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
The dispatcher, solver and phase fit sit in the middle of the strip, so the
farthest lane pin they drive is that of lane 4, about 300 um west and
160 um north, or 230 ps of wire.
The estimate register row spans the whole south edge, so the longest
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

At the top's own ports the budgets of the specification leave the top the
rest of each period.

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
