r15: first whole sign-off of B0
===============================

The sign-off command ran every check of ``cwe_b0`` on layout 3 of run r14 (``signoff run
signoff/cwe_b0.toml``, side by side with runs of ``cwe`` and ``cwe_a1`` on the release layouts). It gave
SIGNOFF FAIL with two failed checks, both of the configuration and neither of the design. The B0 layout
was then built again from stage 1 after a change of the constraint files' form, and its DEF was
byte-identical.

.. image:: img/r15_clocks.png

Verdicts
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   FAIL  crossings    qualified/u_cdc.result_sat: ahb_hrdata: matches no crossing that an earlier entry has not taken
   FAIL  record       runs/signoff.csv has no row for cwe_b0: run once with --record, and commit it
   SIGNOFF FAIL cwe_b0 (not signed off): 28 passed; failed: crossings, record

The crossing entry of the carried saturation bit named ``ahb_hrdata``, which the shared entry of the
result register (``u_cdc.result_*``) had already taken. The entry now names its one other register,
``u_ahb_regs.sat_status``. The record check needs a row of ``cwe_b0`` in ``runs/signoff.csv``, which the
release run writes with ``--record``. The ``cwe`` and ``cwe_a1`` runs beside it gave SIGNOFF PASS (30 and
31 passed), the record check of ``cwe`` comparing 17 figures with r12's.

Timing by path class
--------------------

``make b0-path-classes`` reads the routed B0 layout with the slow-corner parasitics of this run, and
``make b0-placed-path-classes`` the placed design behind the clock tree (stage 9, with scan flip-flops,
clock gates, 5% OCV and the uncertainties) on the flow's estimate of its wires. The 136 MHz column is the
same report on the release layout of A0 with r12's parasitics, and the next column takes the 1.103 ns of
the shorter period off it.

.. list-table:: Worst ``func`` setup slack at the slow corner (ns)
   :header-rows: 1

   * - class
     - A0 at 7.3529 ns (r12)
     - A0 less 1.103 ns
     - B0 placed, after the tree
     - B0 routed (r15)
   * - SRAM read to read flip-flop
     - +1.316
     - +0.213
     - +0.093
     - +0.170
   * - SRAM inputs
     - +1.769
     - +0.666
     - +1.014
     - +0.717
   * - power iteration
     - +1.075
     - -0.028
     - +0.214
     - +0.532
   * - correlator accumulate
     - +1.181
     - +0.078
     - +0.356
     - +0.628
   * - combiner
     - +1.220
     - +0.117
     - +0.250
     - +0.597
   * - capture and operand registers
     - +1.372
     - +0.269
     - +0.962
     - +1.244
   * - snapshot inputs
     - +1.094
     - -0.009
     - +0.762
     - +0.732
   * - combined outputs
     - +2.294
     - +1.191
     - +0.578
     - +0.629

The two classes that the release layout would have missed at 6.25 ns, the power-iteration multipliers
and ``snap_valid`` to the delay-line enables, gained about half a nanosecond once synthesis and the
repairs aimed at 6.25 ns, so B0 needs no RTL timing change. The SRAM read path now binds, as its budget
said: it has no logic to size, and its slack follows from the access time and the clock lead of each
SRAM over its read flip-flops. The combined outputs read worse than the scaled figure because the output
budget is 3.7 ns whatever the period.

Flow against sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - scene
     - flow setup / hold (ns)
     - sign-off setup / hold (ns)
   * - func slow
     - 0.1670 / 0.1104
     - 0.1706 / 0.1026
   * - func fast
     - 1.7046 / 0.0207
     - 1.7492 / 0.0182
   * - shift slow
     - 27.0525 / 0.2009
     - 27.0321 / 0.2084
   * - shift fast
     - 28.8358 / 0.0206
     - 28.8270 / 0.0182

The worst setup and hold of each mode agree within 5 ps, and the shift setup within 21 ps, inside the
50 ps aim, so the repair of B0 keeps no extra margin for the difference.

Own checks
----------

On the same layout, ``make b0-own-checks`` passed: the floorplan and scan check with B0's band
(``check_floorplan: PASS``, 48.86% placed), the four-state check on the RTL, the synthesized and the
routed netlist, the shift through all eight chains, the SRAM clocks against their read flip-flops
(``check_sram_clocks: PASS``), the feed points against the routed straps, and the bench at MAC_COUNT 4
and 6. ``make b0-dropin`` gave:

.. code-block:: text

   check_dropin: PASS, 397 pins and 56 TopMetal1 straps (VDD 28, VSS 28) of the reference compared, outline and die area equal

Figures: setup +0.171 ns, hold +0.018 ns, power 78.75 mW on the workload at the typical corner (the
estimate was about 78 mW), static IR drop 0.117% (VDD) and 0.104% (VSS), DRC 0 markers, LVS clean, cell
area 787,050 um\ :sup:`2`, 49,777 placed cells, wire length 3.92 m.

Not covered here: the bench cases of ``tests/cases/b0_bench.patch`` on B0 ran in their own make
(``make b0-bench-cases``), not in this run, and the hand-off views of B0 were written after it, first
with the A0 period in their timing models, since mended (``constraints/views/cwe_b0_views.sdc``).
