r12: release 1.0, both revisions from one clean build
=====================================================

Commit d13ef94 was cloned into a fresh folder with an empty build folder and an empty HOME, and
``make signoff SIGNOFF_FLAGS="--record -j 6" THREADS=8`` ran there once, starting at 18:30 UTC. It
synthesized the RTL, built the A0 layout, changed it into A1 with spares, wrote the views of both
revisions and their checks, ran the sign-off command for ``cwe`` and ``cwe_a1`` side by side and then
the own checks of each revision. It ended after 53 minutes (at 19:24 UTC) with ``signoff: 4 passed, 0 failed``.

.. image:: img/r12_routed.png

.. image:: img/r12_eco.png

The second picture (``make a1-picture``) shows the spare groups in grey, the spares that A1 takes as dots
and the nets that they join, red for the clip skip and blue for the saturation flag.

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2538 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 291 s
   PASS  drc          3 of 3 items passed, 2419 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: 4 passed, 0 failed

The clone lay beside the locked limits, so the ``lock`` check compared them and passed. ``--record``
wrote the main figures of both levels to ``runs/signoff.csv``, which is committed with this record, so
the ``record`` check of this run is not applicable and later runs are compared with it.

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - A0
     - A1
   * - floorplan and scan targets (``make check-floorplan``)
     - passed, 48.58% placed, 2.22% spares
     - the A0 placement
   * - hand-off views and constraints (``make views``)
     - passed, 6 modes and corners within 2 ps of the flow
     - passed, 6 modes and corners within 2 ps of the flow
   * - control outputs in four states after reset (``make xprop``)
     - passed on the RTL, the synthesized and the routed netlist
     - passed on the A1 RTL, its synthesized netlist and the routed A1 netlist
   * - shift through every scan chain (``make scan-shift``)
     - passed, 8 chains
     - passed, 8 chains
   * - SRAM clocks against their read flip-flops (``make check-sram-clocks``)
     - passed
     - passed
   * - sign-off feed points against the routed straps (``make power-sources``)
     - passed
     - passed
   * - testbench at MAC_COUNT 4 and 6 (``make bench-widths``)
     - passed, 9 runs each
     - passed, 11 runs each
   * - ECO netlist against the A1 RTL (``make a1-equiv``)
     -
     - EQUIVALENT

The routed A0 and A1 DEF files and the A1 ECO netlist of this build are byte-identical to those of layout
D of run r11, built in the working checkout at the same thread count.

Figures against the previous records
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (A0) / r09 (A1)
     - r12 A0 / A1
     - cause
   * - setup slack, slow corner
     - +0.609 / +0.609 ns
     - +1.076 / +1.076 ns
     - the flow of run r11: estimates and extraction at sign-off's corners, read flip-flops at their
       pins, slews held to about 1.0 ns
   * - hold slack
     - +0.092 / +0.092 ns
     - +0.023 / +0.023 ns
     - stage 12 repairs hold on the fast corner's own extraction to a margin of 0.02 ns, where r08 aimed
       at 0.05 ns on nominal parasitics
   * - cell area
     - 764,828 um\ :sup:`2`
     - 774,618 (both) um\ :sup:`2`
     - not traced; layouts A to D of run r11 were not compared for area
   * - power on the workload
     - 64.6 / 64.8 mW
     - 66.2 / 66.3 mW
     - clock power 11.6 to 13.1 mW, not traced further
   * - wire length
     - 3.75 / 3.76 m
     - 3.64 / 3.65 m
     - read flip-flops in front of their pins
   * - static IR drop, worst rail
     - 0.112% / 0.113%
     - 0.107% / 0.108%
     - the new placement, not traced further
   * - nets rerouted by A1
     - 73
     - 59
     - other spares on the new placement

Not run or not covered
----------------------

``make mutant-proofs`` is not part of ``make signoff``; its three proofs stay undecided (run r10). The GDS
of this build was not compared byte by byte with the working checkout's, since its records carry the time
of writing. Density is not checked by the sign-off command's DRC.
