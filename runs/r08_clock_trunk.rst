r08: clk trunk up the spine, read flip-flops at the SRAM pins, sign-off of A0
===============================================================================

Four changes to the layout flow, then ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on commit bc024bb
with every check and the project's own checks. Synthesis and stages 1 to 3 were unchanged, and stages 4
to 12 ran again.

.. image:: img/r08_clocks.png

The clock picture (``make small-pictures``) hides the signal nets and the logic cells. The trunk is the
vertical line up the middle of the spine, from the ``clk`` pin at the south edge.

Clock trunk
-----------

Stage 9 now places a root buffer at the ``clk`` pin and one trunk net up the spine at x = 1,076 um to six
tap buffers, one in each band and row of strips and two in the middle band. Each ``clk`` sink moves to the
tap nearest to it in y, and the tree builder builds below the taps, with the trunk cells ``dont_touch``.
The five-tap trunk of r06 had failed because the taps and the gated branches were not balanced against
each other. The builder balances the gated branches within each tap, but not the taps. The stage then
tries each smaller tap buffer and each delay buffer ahead of the tap, and keeps what brings a tap's
median flop arrival nearest the latest tap's without passing it:

.. code-block:: text

   clock trunk tap clk_tap_113 at (1078.6, 113.4) drives 777 sinks
   clock trunk tap clk_tap_285 at (1080.5, 291.1) drives 501 sinks
   clock trunk tap clk_tap_473 at (1076.2, 472.5) drives 1275 sinks
   clock trunk tap clk_tap_714 at (1081.4, 714.4) drives 1316 sinks
   clock trunk tap clk_tap_902 at (1076.2, 903.4) drives 232 sinks
   clock trunk tap clk_tap_1017 at (1081.0, 1016.8) drives 349 sinks
   clock tap clk_tap_113: sg13g2_buf_16, 0 delay buffers, median flop arrival 1.216 ns against 1.247 ns
   clock tap clk_tap_285: sg13g2_buf_8, 0 delay buffers, median flop arrival 1.237 ns against 1.247 ns
   clock tap clk_tap_473: sg13g2_buf_16, 0 delay buffers, median flop arrival 1.240 ns against 1.247 ns
   clock tap clk_tap_714: sg13g2_buf_16, 0 delay buffers, median flop arrival 1.198 ns against 1.247 ns
   clock tap clk_tap_902: sg13g2_buf_8, 0 delay buffers, median flop arrival 1.241 ns against 1.247 ns
   clock tap clk_tap_1017: sg13g2_buf_8, 0 delay buffers, median flop arrival 1.235 ns against 1.247 ns

The medians spread over 48 ps before the balance and 43 ps after it. The steps are coarse: a buf_8 tap
moves a median by 7 to 66 ps and a delay buffer by about 90 ps, so ``clk_tap_714`` stays 49 ps early,
because its smallest step would pass the latest tap by 24 ps. An earlier version of the balance allowed
that, and widened the spread to 55 ps. Taps every 150 um were tried in a scratch run before the balance
existed and were worse: the small taps came out early and the registers spread over 0.74 ns.

Read flip-flops
---------------

Global placement holds each SRAM's 64 read flip-flops in a 20 um region along its pin edge. The floorplan
check now tests it:

.. code-block:: text

   check_floorplan: cv2 read flip-flops within y 810.4 to 830.4 um
   check_floorplan: cv3 read flip-flops within y 972.8 to 992.8 um

On the placement of r07 the same check fails, with every read flip-flop of CV2 and CV3 in the spine:

.. code-block:: text

   check_floorplan: MISS 64 read flip-flops of cv2 lie outside its pin band, first u_correlator.u_cv2.rdata[0]$_DFF_P_
   check_floorplan: MISS 64 read flip-flops of cv3 lie outside its pin band, first u_correlator.u_cv3.rdata[0]$_DFF_P_
   check_floorplan: FAIL, 8 misses

Repair on the routed layout
---------------------------

With the read flip-flops at the pins, a scratch layout failed sign-off's slew limit on one net:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 7 pins over; worst _33618_/A 2.785 ns (at most 2.507)

The net carries ``test_mode`` from a buf_1 at the south-east corner to the ``A_MEN`` gates of DL3 and CV3,
1,200 um away. Under the case analysis of both modes the timer gives such a net no slew (0.33 ns reported,
2.44 ns with the case analysis lifted), so no repair had seen it. Stages 10 and 12 now repair slew and
capacitance with the case analysis on ``scan_en`` and ``test_mode`` lifted.

The new stage 12 removes the fill, repairs limits, setup and hold on the extracted layout, routes the
changed nets and fills again. Its extraction reads nominal capacitance, and sign-off's slow corner adds
12%, which costs the long paths with weak drivers about 0.4 ns (``u_correlator.first_q`` to
``u_correlator.bank_din[248]`` in layout F2 below: +0.73 ns in the flow, +0.36 ns at sign-off). Its setup
margin was set from scratch runs on one routed layout:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup (ns)
     - hold (ns)
     - clock skew (ns)
     - result
   * - r07
     - the builder's own tree
     - +0.541
     - +0.071
     - 0.212
     - SIGNOFF PASS
   * - T
     - trunk, read flip-flops free
     - +0.600
     - +0.086
     - 0.256
     - parasitics failed on two delay buffers whose nets had their names (renamed since)
   * - F1
     - trunk and read flip-flop bands, stage 12 as first written, whose extraction did not reach the
       timer
     - +0.323
     - +0.060
     - 0.317
     - slew failed on the ``test_mode`` net
   * - F2
     - F1, limits with the case analysis lifted, stage 12 at a setup margin of 0.05 ns
     - +0.356
     - +0.055
     - 0.320
     - passed
   * - X
     - F2 with a setup margin of 0.3 ns at stages 9 and 10
     - +0.104
     - +0.065
     - 0.305
     - passed
   * - E5
     - F2, stage 12 at 0.5 ns, exact extraction
     - +0.356
     - +0.055
     - 0.320
     - passed, stage 12 changed nothing
   * - E7
     - F2, stage 12 at 0.7 ns, exact extraction
     - +0.498
     - +0.082
     - 0.320
     - passed
   * - r08
     - E7's flow, new chain tails, the balance that passes no tap
     - +0.609
     - +0.092
     - 0.293
     - SIGNOFF PASS

Setup, hold and skew in this table come from ``signoff run --only slack,electrical,clocks,sdc,
constrained,exceptions,corners,parasitics`` on each layout, r07 and r08 from their whole runs. A wider
setup margin at stages 9 and 10 (X) left worse setup, not better, so it was not kept. The clock skew that
sign-off reports counts the SRAM clocks, which lead their read flip-flops on purpose.

Chain tails
-----------

The first whole run of E7's flow ended in SIGNOFF PASS (setup +0.498 ns, hold +0.082 ns, DRC and LVS
clean), but the four-state check that follows it failed on the routed netlist:

.. code-block:: text

   ERROR: tests/xprop_tb.sv:75: xprop: at 118000 (clk): out_valid 0 ahb_hreadyout 1 ahb_hresp 0 scan_out 10000x00
   xprop: 256 outputs, 432 errors
   XPROP FAIL

Chain 2 ended on ``u_power_iter.norm_shift[0]``, a flop with a reset that loads from
``u_power_iter.magnitude_or``, which has none, in every cycle, so ``scan_out[2]`` turned unknown as soon as
the reset ended. The stitch now ends each chain on the nearest reset flop fed by reset flops alone, or,
in a chain without one, the nearest reset flop that loads only under an enable (chain 3 ends on
``u_combiner.active_weights[2]`` so). A scratch layout with these tails passed the four-state check and
the scan shift before the whole run was made again.

Sign-off
--------

The whole ``make signoff`` took about 50 minutes, most of it the DRC deck (39 minutes), and every own
check that it runs after the sign-off command passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 162 s
   PASS  slack        42 of 42 items passed, 164 s
   PASS  clocks       16 of 16 items passed, 305 s
   PASS  routing      6 of 6 items passed, 397 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  lvs          10 of 10 items passed, 640 s
   PASS  rtl          7 of 7 items passed, 801 s
   PASS  drc          3 of 3 items passed, 2358 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: PASS
   XPROP PASS
   SCAN SHIFT PASS
   check_sram_clocks: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - setup slack, func, slow corner
     - +0.541 ns
     - +0.609 ns (``u_correlator.first_q`` to ``u_correlator.bank_din[248]``)
   * - hold slack, worst over modes and corners
     - +0.071 ns
     - +0.092 ns (fast corner, ``u_correlator.bank_din[98]`` to the CV1 SRAM)
   * - clk latency, slow corner
     - 1.34 ns
     - 1.21 ns
   * - clock skew, clock-pin slew
     - 0.212 ns, 70 ps
     - 0.293 ns, 60 ps
   * - SRAM clock lead over the earliest read flip-flop, slow and fast
     - 0.11 to 0.27 ns, 0.05 to 0.09 ns
     - 0.10 to 0.20 ns, 0.04 to 0.08 ns
   * - cells placed, cell area
     - 47,693, 762,313 um\ :sup:`2`
     - 48,009, 764,828 um\ :sup:`2`
   * - wire
     - 3.52 m
     - 3.75 m, no router violation
   * - power on the workload, typical corner
     - 64.7 mW (clock 12.0 mW)
     - 64.6 mW (clock 11.6 mW)
   * - static IR drop, VDD and VSS
     - 0.137%, 0.104%
     - 0.112%, 0.099%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

Wire grew by 0.23 m, part of it the read data that now runs from the pin bands to the correlator and
delay-line logic. The worst setup path runs from the correlator's control to a write-data flip-flop of
CV3, through cells of drive 1 on long wires.

The same ``make signoff`` (with ``-j 6`` and no ``--record``) was then run from a fresh clone of commit
7ad600f with an empty build folder and an empty HOME. It rebuilt synthesis, the layout and the views,
and ended with ``SIGNOFF PASS cwe: 29 passed`` in 56 minutes, its ``record`` check passing all 17 items
against ``runs/signoff.csv`` and every own check passing. Its routed DEF and netlist are identical to
those of this run. ``lock`` was not applicable there, because that clone had no locked copy beside it.

Not checked, or checked only in part, as the command's notes say: the equivalence and gate-level checks
hold ``scan_en`` at 0 (the shift is checked by ``make scan-shift``); 231 of 19,391 compare points of the
rtl check, in the combiner's rotator terms, rest on 20,000 random cycles; power leaves out glitches; the
SRAMs are black boxes in LVS; the IR feed points assume the y positions of the chip's TopMetal2 straps.
The balance of the taps is judged at the slow corner on estimated wires, and the fast corner follows it
unchecked. The chain tail rule looks one level into a tail's data; the four-state check is what shows
that the tails stay known.
