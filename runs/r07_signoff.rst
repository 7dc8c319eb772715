r07: sign-off of A0
=====================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran the sign-off command on layout L3 of r06 (commit
baa2e94) with every check, in both modes and at the slow, typical and fast corners, and then the
project's own checks. It wrote ``runs/signoff.csv``. An earlier whole run on the same layout (55 minutes
on six cores) had failed only the ``record`` check, because that file did not exist yet.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  crossings    7 of 7 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  electrical   19 of 19 items passed, 198 s
   PASS  slack        42 of 42 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 423 s
   PASS  gatesim      18 of 18 items passed, 438 s
   PASS  routing      6 of 6 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  rtl          7 of 7 items passed, 703 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  lvs          10 of 10 items passed, 977 s
   PASS  drc          3 of 3 items passed, 2948 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +0.541 ns (u_power_iter.norm_shift[4] to u_power_iter.weights[172])
   * - hold slack, worst over modes and corners
     - +0.071 ns (fast corner)
   * - recovery and removal
     - +1.91 ns and +0.65 ns
   * - clock latency and skew
     - 1.34 ns (clk, slow), skew 0.24 ns, clock-pin slew 70 ps at the typical corner
   * - port skew
     - 0.096 ns (clk), 0.008 ns (hclk), against 0.5 ns
   * - cells
     - 38,122 synthesized (36,001 without buffers and ties), 47,693 placed
   * - cell area and utilization after the tree and repair
     - 762,313 um\ :sup:`2`, 52.1% with the SRAMs
   * - wire
     - 3.52 m, 384,346 vias, no router violation
   * - power on the workload, typical corner
     - 64.7 mW (clock 12.0 mW, SRAMs 13.3 mW)
   * - static IR drop
     - VDD 0.137% (1.65 mV), VSS 0.104% (1.25 mV)
   * - DRC
     - 0 markers from 862 rules of the kit's deck
   * - LVS
     - clean, the SRAMs compared at their pins
   * - coverage
     - 100% of lines, 99.66% of branches
   * - mutants
     - 29 of 30, and 18 of 20 in control logic

Notes that the command printed and that bound what was checked:

- The equivalence of the final netlist with the RTL proves 5,469 of 5,701 registers' next states. The
  other 232 compare points, in the combiner's rotator terms, rest on 20,000 random cycles.
- Power counts no glitches, because the activity comes from a run without cell delays.
- The equivalence and gate-level checks compare the netlist with ``scan_en`` at 0 only. The shift path
  is checked by ``make scan-shift``.
- The SRAMs are black boxes in LVS and are checked at their pins.
- The IR drop takes ideal supplies at the 308 VDD and 280 VSS feed points where the chip's TopMetal2
  straps cross the block's TopMetal1 straps. The y positions of the chip's straps (VDD at 50 um plus
  multiples of 100 um, VSS at multiples of 100 um) are assumed, because the integration notes give only
  their pitch.

The own checks that followed all passed: the floorplan and scan check (``check_floorplan: PASS``), the
four-state check on the synthesized and the routed netlists (``XPROP PASS``), the shift through all eight
chains of the routed netlist (``SCAN SHIFT PASS``), the SRAM clocks against their read flip-flops on the
run's own parasitics (``check_sram_clocks: PASS``) and the nine bench runs at MAC_COUNT 4 and 6. The
whole ``make signoff`` took 51 minutes, most of it the DRC deck (49 minutes).

Not applicable, by the command's own reasons: ``frozen`` (nothing is frozen in A0), ``rebuilt`` (no
committed view is compared), ``levels`` (the block is flat), ``faults`` (no planted fault is listed) and
``record`` (the figures were written, not compared, in this run).

The same ``make signoff SIGNOFF_FLAGS="--record -j 6"`` was then run from a fresh clone of commit baa2e94
with an empty build folder. It rebuilt synthesis, the whole layout and the views, and ended with
``SIGNOFF PASS cwe: 28 passed`` and every own check passing in 58 minutes. Its ``lock`` check was not
applicable there, because that clone had no locked copy beside it. The figures it recorded are identical
to those of ``runs/signoff.csv``, so the layout is rebuilt exactly from the committed files.
