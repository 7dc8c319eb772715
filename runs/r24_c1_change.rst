r24: revision C1, the late clip bit on C0's routed layout
=========================================================

C1 was built by ``make c1-layout THREADS=8``, which runs ``flow/eco_c1.tcl`` on C0's routed database of
release 1.2 (unchanged, see run r23) as a stage of its own under ``build/c1/pnr``, in about half a minute.
``make c1-eco-netlist``, ``make c1-equiv``, ``make c1-views`` and ``make c1-signoff-run
SIGNOFF_FLAGS="-j 4"`` followed, then C1's own checks. The committed bench runs of this record replace the
hand-run late-clip simulation of run r21.

.. image:: img/r24_eco_c1.png

The change sits west of the SRAM column, between the delay-line pairs (the thick lines are the new wires,
the dots the used spares).

The first run of the stage stopped: only groups 33 and 34 lie within 170 um of the delay bits of lane 0,
and lane 0 needs three NORs there, so the third NOR2 was 225 um away. Each NOR of a detector now takes the
nearer of a spare NOR2 and a spare AOI21 with its AND inputs joined. The second run completed.

.. code-block:: text

   eco: spare_40_mux2 drives fallback_valid_a_next, 158 um from u_delay_line.valid_a[0]$_DFF_PP0_
   eco: spare_32_and2 drives fallback_clip_new, 164 um from u_snap_in.frame_valid$_DFFE_PP0P_
   eco: late_clip moves 10 pins of C0's cells and takes 17 spare gates and 0 spare flip-flops

.. list-table:: Spares that C1 uses (``build/c1/pnr/eco_c1.csv``)
   :header-rows: 1

   * - spare
     - role
     - um
     - measured to
   * - ``spare_32_mux2``
     - multiplexer ahead of ``clip_a``
     - 79
     - ``clip_a``
   * - ``spare_33_mux2``
     - multiplexer ahead of ``clip_b``
     - 111
     - ``clip_b``
   * - ``spare_40_mux2``
     - multiplexer ahead of ``valid_a[0]``
     - 158
     - ``valid_a[0]``
   * - ``spare_39_mux2``
     - multiplexer ahead of ``valid_b[0]``
     - 131
     - ``valid_b[0]``
   * - ``spare_33_nor2``, ``spare_33_a21oi``, ``spare_34_nor2``
     - lane 0, zero pairs of ``delay[5:0]``
     - 99, 119, 154
     - ``delay[1]``, ``delay[3]``, ``delay[5]``
   * - ``spare_33_and2``, ``spare_41_and2``, ``spare_34_and2``
     - lane 0, low four bits, high pair with ``frame_tick[1]``, delay-0 term
     - 29, 155, 138
     - the cell ahead of each
   * - ``spare_40_or2``, ``spare_41_or2``, ``spare_48_or2``
     - lane 8, pairs of ``delay[53:48]``
     - 80, 88, 126
     - ``delay[49]``, ``delay[50]``, ``delay[53]``
   * - ``spare_40_nor2``, ``spare_40_nand2``, ``spare_26_nor2``
     - lane 8, low four bits, with ``frame_tick[1]``, delay-0 term
     - 136, 117, 130
     - the cell ahead of each
   * - ``spare_32_and2``
     - ``frame_valid`` AND ``frame_clip``
     - 164
     - ``frame_valid``

``frame_tick[1]`` drives 7 loads after the change (3 before), the inverse of it 7 (5 before), and the AND2
takes ``frame_clip`` from a copy behind an inverter pair, which now drives 2, since the flip-flop and its
buffer already drive eight each. No net drives more than the Liberty's 8. The router rerouted 58 nets
(sign-off's count) and ended with no violation. Wire went from 3,260,221 to 3,264,743 um. The DEF's
components, pins and special nets hash as C0's.

Timing
------

.. list-table:: C0 (r22) and C1 at sign-off
   :header-rows: 1

   * - figure
     - C0
     - C1
   * - setup slack, slow corner
     - +0.381 ns
     - +0.363 ns
   * - hold slack, slow and fast corners
     - +0.025 ns
     - +0.022 ns
   * - setup to ``valid_a[0]``, ``valid_b[0]``, ``clip_a``, ``clip_b``
     - +1.567, +1.782, +1.570, +1.743 ns
     - +0.721, +1.034, +0.990, +0.879 ns
   * - hold of the moved decode inputs (``_32842_/C``, ``_64514_/C``, ``_32853_/A``, ``_32866_/B``), fast corner
     - not read
     - +0.694, +0.672, +0.554, +0.489 ns
   * - power on the workload (typical corner, estimate)
     - 64.70 mW
     - 64.73 mW

``make c1-eco-paths`` on sign-off's parasitics gives every path through a used spare at least +0.721 ns
of setup at the slow corner (the multiplexer ahead of ``valid_a[0]``; the detectors at least +3.48 ns) and
at least +0.415 ns of hold at the fast corner. The lookups lose most where the multiplexers join them: their
worst paths now start at ``frame_tick[1]``, whose net grew from 3 to 7 loads over about 170 um, ahead of the
lookup select. A spare inverter pair near the decode would buy some of it back and was not tried, since
every path keeps over 0.7 ns. C1's worst setup path is C0's (the capture and operand registers).

``make c1-spare-hops`` fits 3.63 ps per um to the NOR2 stages (1.12 for the multiplexers, 1.11 for the
AND2s, 0.56 for the OR2s) and gives a reach limit of 351 um, set by ``spare_32_mux2`` at 79 um with
+0.990 ns. The farthest used spare is 164 um away. ``make c1-spare-hops-bad`` sees the check fail on a copy
of the timing in which the spares' paths have lost their slack.

Proofs, bench and own checks
----------------------------

The C1 netlist (C0's synthesized netlist with the change, its cells named as the layout's spares) and the
routed netlist are both proven equal to the C1 RTL, about a minute each. C0's routed netlist against the
C1 RTL is found not equivalent, as it must be. Every run of the C1 bench passes on the RTL, the C1 netlist
and the routed netlist (12 runs each, ``late_clip`` 12 to 20 s on a netlist), and the two runs across the
clip timings fail as they must:

.. code-block:: text

   clip-timing-swap: ontime bench, +test=clip_skip,+seed=10 on build/c1/pnr/final.v failed on CLIP_COUNT, as it must (3708 ms)
   clip-timing-swap: late bench, +test=late_clip,+seed=12 on build/c0/pnr/final.v failed on CLIP_COUNT, as it must (16298 ms)
   clip-timing-swap: ontime bench, +test=clip_skip,+seed=10 on build/c0/pnr/final.v passed, as it must (2738 ms)
   clip-timing-swap: late bench, +test=late_clip,+seed=12 on build/c1/pnr/final.v passed, as it must (19988 ms)

The ``late_clip`` test was seen to catch a detector of lane 0 that ignores delay bit 3, one of lane 8 that
ignores ``delay[53]``, and lane 8's term taking lane 0's delay, on patched copies of the C1 RTL; a bypass clip
bit not ANDed with ``frame_valid`` survives it, since an invalid source already blocks the snapshot, and
only the equivalence check covers it. The routed spare share is 2.35% (17 gates in use left out), the
four-state check, the shift through the eight chains of C0, the SRAM clocks and the feed points pass, and
C1's abstract is byte-identical to C0's.

Sign-off
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 416 s
   PASS  lvs          10 of 10 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 2384 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cwe_c1: run once with --record, and commit it
   SIGNOFF FAIL cwe_c1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check passed but the record, which needs a first run with ``--record``; the release run (r25) writes
C1's row.

Not done or weak
----------------

- The change script repeats A1's procedures for nets, pins and registers rather than sharing them, to keep
  A1's script as released while A0 was rebuilt.
- The stops for a moved cell and for a ninth load were not seen to fail (the search for a copy with room,
  which comes first, was), and no hold repair with spare gates was needed or tried.
- The swap runs count a failure as expected when the log holds a CLIP_COUNT error, so a later stop of
  another kind in the same run would also count.
