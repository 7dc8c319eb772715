r25: release 1.3 of A0, A1, B0, C0 and C1
=========================================

Commit 1a7c7a9 was cloned into a fresh folder beside the locked limits, with an empty build folder and an
empty HOME, and ``make signoff SIGNOFF_FLAGS="--record -j 4" THREADS=8`` ran there once, starting at
14:16 UTC. The recipe builds A0, A1 and B0 in one make beside C0 and C1 in another, then runs the sign-off
command for the five levels, four at once and the fifth when the first of them ends, and then the own
checks. The run ended at 16:17 UTC after 121 minutes with ``signoff: 10 passed, 0 failed``: the layouts and views took 20
minutes, the sign-off runs 92 (C0's ended at 15:24, when C1's started, and C1's ended at 16:09) and the own
checks 9.

.. image:: img/r23_a0_routed.png

The picture is r23's routed A0 layout, to which this run's A0 DEF is byte-identical.

A first attempt
---------------

The same command on commit 8e8424c, which differs from 1a7c7a9 in documents only, started at 13:53 UTC. Its layouts,
views and DEFs matched those of records r23 and r24 byte for byte. At 14:15, a minute after its sign-off
runs had started, the command that stopped the sign-off run of A1 of record r23 in the working folder
matched the release's ``make`` process by its command line too and ended it, with the release's ``cwe_a1``
run. The other sign-off runs of that attempt were then stopped, and the release was run again from a fresh
clone, which is the run that this record gives. Nothing else ran on the machine beside it until its first
four sign-off runs had ended. CI (``.ci/run`` on commit 645423e) then ran beside C1's sign-off from 15:39
to 16:00.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cwe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cwe_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_c1: 30 passed; not applicable: rebuilt, levels, faults, record
   spare_share: PASS, spares are 2.17% of cell area, at least 2%
   spare-share-bad: PASS, a fifth of the groups fewer is under the share
   check_crossing_spares: PASS, the crossing runs from spare_92_sdfrbp to spare_25_sdfrbp
   spare_share: PASS, spares are 2.13% of cell area, at least 2%
   spare_share: PASS, spares are 2.38% of cell area, at least 2%
   spare_share: PASS, spares are 2.35% of cell area, at least 2%
   spare_hops: limit 351 um, set by spare_32_mux2 at 79 um with +0.990 ns at 3.63 ps per um
   clip-timing-swap: PASS
   check_dropin: PASS, 397 pins and 48 TopMetal1 straps (VDD 24, VSS 24) of the reference compared, outline and die area equal
   signoff: peak memory in use 45257 MB of 48327 MB
   signoff: 10 passed, 0 failed

With ``--record`` the record check writes the figures instead of comparing them. The run rewrote the rows
of ``cwe``, ``cwe_a1`` and ``cwe_b0`` in ``runs/signoff.csv`` with the figures of the layouts of r23, kept the
rows of ``cwe_c0`` unchanged and added the rows of ``cwe_c1``.

Layouts against the earlier runs
--------------------------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
     - same as
   * - A0 routed DEF
     - a20349b89fd85be8
     - r23
   * - A1 routed DEF
     - 5df07ea8a208a67d
     - r23
   * - A1 ECO netlist
     - f59be23d5947dc2c
     - r23
   * - B0 routed DEF
     - 437d2249bcfa4178
     - r23
   * - C0 routed DEF
     - 87be4576c7afa2c7 (87be4576c7afa2c779badb81ad950100a87184aeae4ff5ec56b39c37c312ba07 in full)
     - release 1.2 (r22)
   * - C1 routed DEF
     - 5e22fef7977b1691
     - r24
   * - C1 ECO netlist
     - 28f3e8e8f64d107e
     - r24

What changed in A0, A1 and B0, and why
--------------------------------------

Release 1.2's A0 and B0 held 1.96% and 1.93% of their routed cell area in spares, under the 2% that the
requirements ask of A0 at closure. The spare stage now places groups beyond the grid (11 in A0, 12 in B0)
at the emptiest open sites over the dense units, so the spares hold 2.17% and 2.13% (record r23). Every
stage after the spare stage changed with them, so A0's and B0's routed layouts, views and spare maps are
new. A1's change ran again on the new A0, with the same four spare flip-flops and five of its gates in other
groups, so A1 is a metal-only change of release 1.3's A0 only. The table holds the main figures; the
others of record r23 stand.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 and A1, release 1.2
     - A0 and A1, release 1.3
     - B0, release 1.2
     - B0, release 1.3
   * - setup / hold slack
     - +1.076 / +0.023 ns
     - +0.991 / +0.045 ns
     - +0.171 / +0.018 ns
     - +0.270 / +0.049 ns
   * - spare groups, share of the routed cell area
     - 102, 1.96%
     - 113, 2.17%
     - 102, 1.93%
     - 114, 2.13%
   * - cell area
     - 774,618 um\ :sup:`2`
     - 773,860 um\ :sup:`2`
     - 787,050 um\ :sup:`2`
     - 795,395 um\ :sup:`2`
   * - power on the workload (typical corner, estimate)
     - 66.2 and 66.3 mW
     - 66.3 and 66.4 mW
     - 78.75 mW
     - 79.29 mW

Memory
------

The recipe sampled ``free`` every 10 s. The peak was 45,257 MB in use of 48,327 MB, while the first four
sign-off runs were in their DRC, as in release 1.2. The fifth run, C1's, started when C0's ended and ran
alongside the last three, so five levels took 48 minutes more than four did in r22 (121 against 73).
