r23: A0, A1 and B0 with spares of 2% at closure
===============================================

Release 1.2 held the spare share of 2% only on the placed design before repair. On its routed DEFs the
spare gates and flip-flops were 1.96% of every standard cell but fill in A0 (15,176 of 774,618 um\ :sup:`2`)
and 1.93% in B0 (15,176 of 787,050 um\ :sup:`2`), because repair, hold buffers and the clock tree grow the
cell area by about 13% after the spares are placed. The spares are now sized at 2.5% of the placed cell
area. The dense groups and the grid keep release 1.2's share of 2.2%, so that their places and numbers
stay, and the groups beyond it go to the open sites over the dense units with the least placed cell area
in a window five rows high around the group (``flow/spares.tcl``). C0 sets its own fraction to the 2.2%
that it was built with, and its routed DEF came out byte-identical to release 1.2's (SHA-256
87be4576...ba07).

B0 and A0 were laid out from the spare stage on (global placement is unchanged) with ``make b0-layout
THREADS=8`` and ``make layout THREADS=8``, side by side, in about 35 minutes, and A1's change script ran
again on the new A0 (``make a1-layout a1-eco-netlist THREADS=8``). Each was then signed off at its locked
limits (``make signoff-b0``, ``signoff-a0`` and ``signoff-a1`` with ``-j 4``).

.. image:: img/r23_a0_routed.png

.. list-table:: Spare groups placed beyond the grid
   :header-rows: 1

   * - unit
     - A0
     - B0
   * - capture control
     - 3
     - 3
   * - control unit
     - 2
     - 3
   * - combiner and result register
     - 3
     - 3
   * - AHB register file (``hclk`` flip-flops)
     - 3
     - 3

The extra groups stand where the global placement left 49 to 535 um\ :sup:`2` of cells in a window of
about 1,100 um\ :sup:`2`, so detailed placement moved few cells around them.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - A0 r22
     - A0 r23
     - B0 r22
     - B0 r23
   * - spare groups
     - 102
     - 113
     - 102
     - 114
   * - spares, share of the placed cell area (floorplan check)
     - 2.22%
     - 2.45%
     - 2.19%
     - 2.44%
   * - spares, share of the routed cell area (``make spare-share``)
     - 1.96%
     - 2.17% (16,812 of 773,860 um\ :sup:`2`)
     - 1.93%
     - 2.13% (16,961 of 795,395 um\ :sup:`2`)
   * - placed utilization before repair (band 47.5 to 49.5%, B0 47.9 to 49.9%)
     - 48.58%
     - 48.66%
     - 48.94%
     - 49.03%
   * - flow final setup, func slow / hold, func fast
     - +1.009 / +0.022 ns
     - +0.920 / +0.047 ns
     - +0.167 / +0.021 ns
     - +0.276 / +0.050 ns
   * - sign-off setup / hold
     - +1.076 / +0.023 ns
     - +0.991 / +0.045 ns
     - +0.171 / +0.018 ns
     - +0.270 / +0.049 ns
   * - placed cells, cell area
     - 48,329, 774,618 um\ :sup:`2`
     - 48,280, 773,860 um\ :sup:`2`
     - 49,777, 787,050 um\ :sup:`2`
     - 50,506, 795,395 um\ :sup:`2`
   * - wire
     - 3.64 m
     - 3.62 m
     - 3.92 m
     - 3.93 m
   * - power on the workload (typical corner, estimate)
     - 66.2 mW
     - 66.3 mW
     - 78.75 mW
     - 79.29 mW

B0 went first because it had the least margin. Its binding class is still the SRAM read into the read
flip-flops, now at +0.270 ns (``make b0-path-classes`` on the sign-off parasitics), 0.10 ns more than in
release 1.2, and its hold rose from +0.018 to +0.049 ns. A0's worst path is now in the power iteration
(+0.990 ns), 85 ps less than before and still well clear. Both are the ordinary spread of a new detailed
placement, with no change of constraints or repair settings.

A1 on the new A0
----------------

The change script took the same four spare flip-flops as before (``spare_87_sdfrbp`` and ``spare_92_sdfrbp``
on ``clk``, ``spare_24_sdfrbp`` and ``spare_25_sdfrbp`` on ``hclk``), because the grid and dense groups kept
their numbers, so the crossing entry of ``signoff/cwe_a1.toml`` stands. ``make a1-crossing-spares`` now
checks those names against the routed netlist and sees a copy that names others fail. Five gates moved to
other groups (``spare_103`` is one of the new groups over the AHB register file), the farthest 169 um from
its net. The clip skip takes 1 gate and the saturation flag 17 gates and 4 flip-flops, as before. A1 is a
metal-only change of the new A0 only. An A0 built from an earlier release cannot take it, and the
integration notes say so.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cwe_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cwe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s

The record check passed on both, since every main figure moved less than 2% (of the period for the
slacks). The release run writes the new rows. The sign-off of A1 in this run passed the 28 checks that
had ended, DRC, LVS, frozen, timing and IR drop among them, and was
stopped with the mutation and record checks left, so that the release run (r25) had the machine. r25 signs A1
off.
