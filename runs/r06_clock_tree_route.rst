r06: clock trees, routing and the GDS
=======================================

Stages 9 to 11 took the repaired placement of r03 through the clock trees, global and detailed routing
and the GDS (commit 421d6c7). Three layouts were made, each timed by the sign-off command's timing groups
on parasitics extracted from the routed layout.

.. image:: img/r06_routed.png

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup WNS / TNS
     - worst hold
     - overflow
     - router DRC
     - design area
   * - L1
     - first trees and route, wires estimated with the technology LEF's layer values
     - -0.100 ns / -0.156 ns (7 endpoints)
     - +0.085 ns
     - 0
     - 0
     - 1,163,497 um\ :sup:`2`
   * - L2
     - layer values correlated with extraction from stage 9 on, SRAM clocks fed by their measured lead
     - +0.541 ns / 0
     - +0.071 ns
     - 0
     - 0
     - 1,166,226 um\ :sup:`2`
   * - L3
     - the SRAM clock buffer and its net given different names
     - +0.541 ns / 0
     - +0.071 ns
     - 0
     - 0
     - 1,166,226 um\ :sup:`2`

L1 missed setup on a combiner path and the slew limit on 12 pins:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.10017 ns (at least 0), u_combiner.rotor_lane[0]$_DFF_PP0_/Q to
        u_combiner.weight_im[1][9]$_DFF_P_/D; 7 of 12144 endpoints miss, by 0.1559 ns in all
   fail slew/func/slow_1p08V_125C: 12 pins over; worst _60112_/B 2.65 ns (at most 2.507)

The stages had estimated wires with the technology LEF's layer values, which read routed paths up to
1.5 ns too fast, so repair never saw weak drivers on long wires around the DL strips (an a22oi_1 at
(1651, 359) driving a nand4 at (1659, 208), across DL2 and DL3). From stage 9 on the layers take the values
that the kit's open flow correlated with extraction, and L2 met setup by 0.54 ns with no slew miss. Stages
4 to 8 still estimate with the LEF's values and read optimistic, which the repair of stages 9 and 10 now
covers.

L2 failed the parasitics check on one net, ``u_correlator_u_cv3_u_macro_clock``, whose buffer and net had
one name, so the SPEF name map held it twice. L3 renamed the buffer and passed with the same figures.

The tree builder first left three SRAM clocks later than their earliest read flip-flop (DL0 by 72 ps).
Stage 9 now moves each SRAM clock pin to the latest ungated tree net within 150 um that still leads its
earliest read flip-flop by 50 ps at the slow corner and arrives no later at the fast corner, and gives the
pin its own buffer where no such net is near (CV3). ``make check-sram-clocks`` measures the result on
sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - SRAM
     - slow: SRAM clock / earliest read flip-flop (ns)
     - fast
   * - cv0
     - 1.121 / 1.274
     - 0.506 / 0.565
   * - cv1
     - 1.101 / 1.267
     - 0.514 / 0.575
   * - cv2
     - 1.070 / 1.264
     - 0.522 / 0.580
   * - cv3
     - 1.150 / 1.270
     - 0.511 / 0.587
   * - dl0
     - 1.175 / 1.285
     - 0.514 / 0.571
   * - dl1
     - 1.139 / 1.274
     - 0.517 / 0.571
   * - dl2
     - 1.193 / 1.325
     - 0.540 / 0.592
   * - dl3
     - 1.079 / 1.351
     - 0.523 / 0.608

The clk tree has 1,012 buffers and inverters, a latency of 1.25 to 1.37 ns and 124 ps of skew at
placement. The hclk tree has 45 buffers, 0.69 to 0.70 ns and 9 ps. Hold repair added 762 delay cells,
most of them into the SRAM data and address pins.

A trunk up the spine was also tried in a scratch run: one sg13g2_buf_16 at the clk pin driving a spine
net at x = 1,074 um with five taps at y = 110, 285, 590, 900 and 1,020 um, and a tree under each tap.
Each subtree was tight (0.47 to 0.64 ns, 11 to 75 ps of skew), but the taps and the clock-gate branches
were not balanced against each other:

.. list-table::
   :header-rows: 1

   * - tree
     - register spread
     - hold endpoints at stage 9
     - hold cells
     - late SRAM clocks
   * - the builder's own (L3)
     - 279 ps
     - 470
     - 599
     - 0
   * - spine trunk, five taps
     - 1,003 ps
     - 1,351
     - 1,268
     - 2 slow, 3 fast

The builder's own tree was kept. Its root stands at the clk pin and its first level at the foot of the
spine, but the second level already splits into the west and east columns in the south band, so it is
not the trunk that the specification describes. A trunk needs each tap balanced against the others and
the gated branches balanced by hand, which was not done.

Global routing has no overflow (155 gcell edges above the adjusted capacity, all with free tracks).
Detailed routing left 460 violations after its first pass and none from the fifth, with 3.52 m of wire on
Metal2 to Metal5 and none on Metal1, TopMetal1 or TopMetal2. Metal2 and Metal4 wires cross the SRAM strips
through the gaps that the SRAM's abstract leaves. The read flip-flops of CV2 and CV3 were placed in the
spine, about 800 um from their SRAM's pins, with buffers in the read data, where the specification puts
them next to the pins.
