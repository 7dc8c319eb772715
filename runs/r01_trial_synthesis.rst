r01: trial synthesis of the three correlator widths
=====================================================

The whole RTL (commit f66ca9d) was synthesized at the slow corner with the kit's technology LEF for the
wire model, the keep-registers policy and the functional constraints, once for each MAC_COUNT
(``make synth MAC_COUNT=N``). The specification sets the default to the width whose cell count lies
nearest the 32,000-cell estimate.

.. list-table::
   :header-rows: 1

   * - MAC_COUNT
     - K
     - all cells
     - without buffers, inverters and ties
     - flip-flops
     - clock gates
     - standard-cell area (um\ :sup:`2`)
     - slack estimate (ns)
   * - 2
     - 1
     - 38,130
     - 31,394
     - 5,697
     - 64
     - 584,852
     - +0.14
   * - 4
     - 2
     - 42,729
     - 35,564
     - 6,344
     - 96
     - 656,231
     - +0.17
   * - 6
     - 3
     - 47,150
     - 39,450
     - 6,990
     - 128
     - 725,438
     - +0.14

MAC_COUNT 2 is nearest on both counts, so it became the default (commit b515711). The block then adds
one snapshot in every nine to the covariance. All three widths stay far below the ceiling of 64,000 cells.

The power iteration is the largest unit, at about 17,400 cells when synthesized alone against 10,500 in
the plan. Most of it is the four 12 x 12 sum-of-products blocks, the 32 renormalization shifters and 1,677
flip-flops (928 of them accumulators). The capture and operand registers scale with K, which is why the
three widths differ by about 4,500 cells each.

Flip-flops by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - MAC_COUNT 2
     - 4
     - 6
   * - u_power_iter
     - 1,677
     - 1,677
     - 1,677
   * - u_capture
     - 521
     - 1,036
     - 1,550
   * - u_combiner
     - 1,028
     - 1,028
     - 1,028
   * - u_correlator
     - 763
     - 895
     - 1,027
   * - u_cdc
     - 559
     - 559
     - 559
   * - u_delay_line
     - 528
     - 528
     - 528
   * - u_snap_in
     - 285
     - 285
     - 285
   * - u_ahb_regs
     - 262
     - 262
     - 262
   * - u_ctrl
     - 72
     - 72
     - 72

Not checked here: the slack estimates come from synthesis's own wire model before placement.
