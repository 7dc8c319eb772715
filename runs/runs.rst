Runs
====

Each row is one run of the flow that decided something. The pictures in ``img/`` are the small copies
that ``make small-pictures`` makes of the flow's placed and routed pictures. Slack is at the slow corner (1.08 V, 125 C)
with 5% OCV and the clock uncertainties of the specification. Until the clock tree is built, clocks are
ideal and wires are estimated from placement. Overflow is the global router's, and DRC counts are the
router's checker or the kit's deck as noted in the record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk / hclk (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um\ :sup:`2`)
   * - `r01 <r01_trial_synthesis.rst>`_
     - f66ca9d
     - synthesis, MAC_COUNT 2, 4, 6
     - +0.14, +0.17, +0.14 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 584,852 / 656,231 / 725,438
   * - `r02 <r02_first_placement.rst>`_
     - eecfe94, MAC_COUNT 4
     - detailed placement, no repair
     - -1.36 / +0.89
     - not recorded
     - -0.70 (SRAM inputs)
     - congested (159 gcells)
     - not run
     - 743,454 with scan flip-flops
   * - `r03 <r03_placement_repair.rst>`_
     - d108c07, MAC_COUNT 2
     - repair after detailed placement
     - +0.96 / +1.93
     - 0
     - not judged (ideal clocks)
     - congested (211 gcells)
     - not run
     - 725,223 (after repair)
   * - `r06 <r06_clock_tree_route.rst>`_ L1
     - 421d6c7 with the LEF's layer values
     - routed, GDS
     - -0.100 (TNS -0.156) / met
     - -0.156
     - +0.085
     - 0
     - 0 (router)
     - 759,584
   * - `r06 <r06_clock_tree_route.rst>`_ L3
     - 421d6c7
     - routed, GDS
     - +0.541 (slow corner, all clocks)
     - 0
     - +0.071
     - 0
     - 0 (router)
     - 762,313
   * - `r07 <r07_signoff.rst>`_
     - baa2e94, layout L3
     - whole sign-off, SIGNOFF PASS
     - +0.541 (slow corner, all clocks)
     - 0
     - +0.071
     - 0
     - 0 (kit deck, 862 rules), LVS clean
     - 762,313

   * - `r08 <r08_clock_trunk.rst>`_
     - bc024bb
     - whole sign-off, SIGNOFF PASS
     - +0.609 (slow corner, all clocks)
     - 0
     - +0.092
     - 0
     - 0 (kit deck, 862 rules), LVS clean
     - 764,828

   * - `r09 <r09_a1_respin.rst>`_
     - d542d86, revision A1
     - metal-only change of r08, whole sign-off, SIGNOFF PASS
     - +0.609 (slow corner, all clocks)
     - 0
     - +0.092
     - 0
     - 0 (kit deck, 862 rules), LVS clean
     - 764,828 (no cell added)

   * - `r11 <r11_flow_timing.rst>`_
     - 2ed0a90, layouts A to D
     - routed layout, ``signoff run --only slack,electrical`` on each
     - +1.076 at sign-off, +1.009 in the flow (layout D)
     - 0
     - +0.023 (fast corner)
     - 480 gcell edges over the adjusted capacity, all with free tracks (layout D)
     - 0 (router)
     - 774,618 (layout D)

   * - `r12 <r12_release.rst>`_
     - d13ef94, A0 and A1, release 1.0
     - ``make signoff`` from a fresh clone, SIGNOFF PASS for ``cwe`` and ``cwe_a1``
     - +1.076 (slow corner, all clocks), both revisions
     - 0
     - +0.023, both revisions
     - 480 gcell edges over the adjusted capacity, all with free tracks
     - 0 (kit deck), LVS clean, both revisions
     - 774,618 (A1: no cell added)

   * - `r14 <r14_b0_trial.rst>`_
     - 9731dd2 to 66348a3, B0 layouts 1 to 3
     - routed B0 layouts at 6.25 ns, ``signoff run --only timing`` on layout 1
     - +0.238 at sign-off (layout 1), +0.167 in the flow (layout 3)
     - 0
     - +0.041 (layout 1), +0.021 in the flow (layout 3)
     - 1,051 gcell edges over the adjusted capacity, all with free tracks (layout 3)
     - 0 (router)
     - 787,050 (layout 3)

   * - `r15 <r15_b0_signoff.rst>`_
     - 66348a3, B0 layout 3
     - whole sign-off of ``cwe_b0``, SIGNOFF FAIL on two configuration items
     - +0.171 (slow corner, all clocks)
     - 0
     - +0.018 (fast corner)
     - 1,051 gcell edges over the adjusted capacity, all with free tracks
     - 0 (kit deck, 862 rules), LVS clean
     - 787,050

   * - `r16 <r16_release.rst>`_
     - 2aa2d7b, A0, A1 and B0, release 1.1
     - ``make signoff`` from a fresh clone, SIGNOFF PASS for ``cwe``, ``cwe_a1`` and ``cwe_b0``
     - +1.076 (A0, A1), +0.171 (B0), slow corner, all clocks
     - 0
     - +0.023 (A0, A1), +0.018 (B0)
     - as r12 (A0, A1) and r15 (B0)
     - 0 (kit deck), LVS clean, all three
     - 774,618 (A0, A1), 787,050 (B0)
   * - `r18 <r18_release_rebuild.rst>`_
     - 10360aa, A0, A1 and B0, release 1.1 rebuilt
     - ``make signoff`` from a fresh clone, SIGNOFF PASS for ``cwe``, ``cwe_a1`` and ``cwe_b0``, DEFs as r16
     - as r16
     - 0
     - as r16
     - as r16
     - 0 (kit deck), LVS clean, all three
     - as r16
   * - `r20 <r20_c0_floorplan_trial.rst>`_
     - 4a51934, C0, four arrangements
     - clock tree and global route of each arrangement
     - placed estimate: worst class +1.022 (west column), +0.892 (split), +0.908 (centred), +0.999 (C0)
     - 0 (placed estimate)
     - not run
     - 12,587 / 11,140 tracks over and 22 / 44 edges over their free tracks (west, split), centred stopped,
       C0 3,276 tracks over with free tracks on every edge
     - not run
     - 669,537 placed before the spares (all four)
   * - `r21 <r21_c0_signoff.rst>`_
     - 5389754, C0
     - routed layout and sign-off, SIGNOFF FAIL on the record alone (first layout: trunk fanout)
     - +0.381
     - 0
     - +0.025
     - 1,924 tracks over the adjusted capacity, all with free tracks
     - 0 (kit deck), LVS clean
     - 769,480 with the SRAMs
   * - `r22 <r22_release.rst>`_
     - b0a8968, A0, A1, B0 and C0, release 1.2
     - ``make signoff`` from a fresh clone, SIGNOFF PASS for all four levels, A0, A1 and B0 DEFs as r16
     - as r16 (A0, A1, B0), +0.381 (C0)
     - 0
     - as r16 (A0, A1, B0), +0.025 (C0)
     - as r16 and r21
     - 0 (kit deck), LVS clean, all four
     - as r16, 769,480 (C0)
   * - `r23 <r23_spares_at_closure.rst>`_
     - 0152598, A0, A1 and B0
     - layouts from the spare stage on with 113 and 114 spare groups, A1 changed again, SIGNOFF PASS of ``cwe`` and ``cwe_b0``
     - +0.991 (A0), +0.270 (B0)
     - 0
     - +0.045 (A0), +0.049 (B0)
     - no edge over its free tracks
     - 0 (kit deck), LVS clean
     - 773,860 (A0), 795,395 (B0)
   * - `r24 <r24_c1_change.rst>`_
     - 075c20a, C1
     - change of C0's routed database, 17 spare gates, sign-off passing every check but the first record
     - +0.363
     - 0
     - +0.022
     - 58 nets rerouted, 0 router violations
     - 0 (kit deck), LVS clean
     - 769,480 (C0's cells)
   * - `r25 <r25_release.rst>`_
     - 1a7c7a9, A0, A1, B0, C0 and C1, release 1.3
     - ``make signoff`` from a fresh clone, SIGNOFF PASS for all five levels, DEFs as r23, r22 (C0) and r24
     - as r23 (A0, A1, B0), r22 (C0) and r24 (C1)
     - 0
     - as r23, r22 and r24
     - as r23, r22 and r24
     - 0 (kit deck), LVS clean, all five
     - as r23, r22 and r24
   * - `r26 <r26_d0_power.rst>`_
     - a936ae2, D0
     - routed with sizing recovery, sign-off (first run on the earlier patch failed its RTL check), 44.22 mW
     - +0.479 (worst of both clocks, sign-off)
     - 0
     - +0.040
     - 0
     - 0 (kit deck), LVS clean
     - 721,879
   * - `r27 <r27_release.rst>`_
     - a936ae2, all six, release 1.4
     - ``make signoff`` from a fresh clone, SIGNOFF PASS for all six levels, DEFs of A0 to C1 as r25
     - as r25, D0 as r26
     - 0
     - as r25 and r26
     - as r25 and r26
     - 0 (kit deck), LVS clean, all six
     - as r25 and r26
   * - `r28 <r28_apply_busy_layouts.rst>`_
     - f196230 to f38982e, all six
     - the mended RTL to GDS in the working checkout; C1's change stopped on release 1.2's gate names and
       then on reach, C0's spare reach of the lookups failed, A1 put a ninth load on ``pi_done``; all
       routed after the fixes
     - flow: A0 +0.634, A1 +0.101, B0 +0.156, C0 +0.853, C1 +0.861, D0 +0.619 (worst of both clocks)
     - 0
     - flow: +0.024 to +0.067
     - 0
     - 0 (router)
     - as r29
   * - `r29 <r29_release.rst>`_
     - f38982e, all six, release 1.5
     - ``make signoff`` from a fresh clone, SIGNOFF PASS for all six levels, DEFs as r28
     - A0 +0.723, A1 +0.170, B0 +0.161, C0 +0.887, C1 +0.896, D0 +0.701 (sign-off)
     - 0
     - +0.019 (A0, A1), +0.066, +0.047 (C0, C1), +0.039
     - 0
     - 0 (kit deck), LVS clean, all six
     - A0 777,454, B0 790,639, C0 767,518, D0 733,077

Records without a layout: `r19 <r19_weight_hold.rst>`_ (the weight-hold property of mutant 9 proven by
k-induction with invariants, and a bounded case that fails on a mutated control unit),
`r17 <r17_bench_cases_netlists.rst>`_ (the B0 review's bench cases on the
synthesized, placed and routed netlists, and on a faulty netlist), `r13 <r13_mutant_methods.rst>`_ (unit miters with invariants for the three
surviving mutants: 90 and 91 proven, 9 undecided), `r10 <r10_mutant_proofs.rst>`_ (proofs of the three
surviving mutants, all undecided), `r04 <r04_mutation_reader.rst>`_ (the RTL reader of the mutation check lost
the delay writes, and the survivors' tests) and `r05 <r05_own_checks.rst>`_ (each of the project's own
checks seen to fail).

``signoff.csv`` holds the main figures of the release runs, written by the sign-off command's ``--record``
in ``make signoff SIGNOFF_FLAGS=--record``, which later runs are compared with: the rows of all six levels
from r29, the layouts of release 1.5. Earlier releases hold the rows of their own layouts.
