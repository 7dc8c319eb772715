r16: release 1.1, three revisions from one clean build
======================================================

Commit 2aa2d7b was cloned into a fresh folder beside the locked limits, with an empty build folder and an
empty HOME, and ``make signoff SIGNOFF_FLAGS="--record -j 6" THREADS=8`` ran there once, starting at
22:43 UTC. It synthesized A0 and B0, built the A0 layout, changed it into A1 with spares, built the B0
layout, wrote the views of the three revisions with their checks, ran the sign-off command for ``cwe``,
``cwe_a1`` and ``cwe_b0`` side by side and then the own checks of each revision. It ended after
67 minutes with ``signoff: 6 passed, 0 failed``.

.. image:: img/r16_routed.png

The picture is the routed B0 layout.

Verdicts
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2786 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 462 s
   PASS  drc          3 of 3 items passed, 2751 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  crossings    8 of 8 items passed, 152 s
   PASS  drc          3 of 3 items passed, 2890 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 6 passed, 0 failed

The clone lay beside the locked limits, so every ``lock`` check compared them and passed. ``--record``
wrote the main figures of the three levels to ``runs/signoff.csv``, committed with this record. The rows
of ``cwe`` and ``cwe_a1`` are unchanged from r12, and the rows of ``cwe_b0`` are new, so the record check
of this run is not applicable and later runs are compared with it. The crossings check of B0, which failed
in r15, passed with the corrected entry.

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - A0
     - A1
     - B0
   * - floorplan and scan targets
     - passed, 48.58% placed, 2.22% spares
     - the A0 placement
     - passed against B0's band, 48.94% placed, 2.19% spares
   * - hand-off views and constraints
     - passed
     - passed
     - passed, timing models at 6.25 ns
   * - control outputs in four states after reset
     - passed on the RTL, the synthesized and the routed netlist
     - passed on the A1 RTL and both netlists
     - passed on the B0 RTL and both netlists
   * - shift through every scan chain
     - passed, 8 chains
     - passed, 8 chains
     - passed, 8 chains
   * - SRAM clocks against their read flip-flops
     - passed
     - passed
     - passed
   * - sign-off feed points against the routed straps
     - passed
     - passed
     - passed
   * - testbench at MAC_COUNT 4 and 6
     - passed, 9 runs each
     - passed, 11 runs each
     - passed, 11 runs each
   * - ECO netlist against the A1 RTL
     -
     - EQUIVALENT
     -
   * - pins, outline and TopMetal1 straps against A0
     -
     -
     - passed, 397 pins and 56 straps
   * - bench cases of the B0 review (lane 15 alone, ITER 1, 2, 32)
     -
     -
     - passed, 2 runs

Rebuilt results
---------------

The A0 and A1 routed DEFs and the A1 ECO netlist of this build are byte-identical to those of r12, so
release 1.0 rebuilds unchanged from the same make targets after the B0 changes of the flow and of
synthesis. The B0 routed DEF and synthesized netlist are byte-identical to those of r15, built in the
working checkout at the same thread count, so every B0 figure of r15 holds for this build.

.. list-table:: B0 figures of this run
   :header-rows: 1

   * - figure
     - B0
   * - setup slack, slow corner, all clocks
     - +0.171 ns
   * - hold slack
     - +0.018 ns
   * - power on the workload, typical corner
     - 78.75 mW
   * - static IR drop, worst rail
     - 0.117% (VDD)
   * - cell area
     - 787,050 um\ :sup:`2`
   * - wire length
     - 3.92 m
   * - synthesized cells
     - 38,685

Not run or not covered
----------------------

``make mutant-methods`` and ``make mutant-proofs`` are not part of ``make signoff``. The GDS files were
not compared byte by byte with earlier builds, since their records carry the time of writing. Density is
not checked by the sign-off command's DRC. The bench cases of the B0 review ran on the B0 RTL only, not
on its netlists.
