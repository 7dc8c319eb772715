r18: release 1.1 rebuilt from its last commit
=============================================

Commit 10360aa, the last commit of release 1.1 before this record, was cloned into a fresh folder beside
the locked limits, with an empty build folder and an empty HOME, and ``make signoff SIGNOFF_FLAGS="--record
-j 6" THREADS=8`` ran there once, starting at 01:08 UTC. Its sign-off recipe differs from r16's in one own
check: B0's bench cases now run on the RTL and on the synthesized and routed netlists (record r17). The run
ended after 65 minutes with ``signoff: 6 passed, 0 failed``.

.. image:: img/r16_routed.png

The picture is r16's routed B0 layout. This run's B0 DEF is byte-identical to it, so no new picture was
made.

Verdicts
--------

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2664 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 6 passed, 0 failed

``--record`` rewrote ``runs/signoff.csv`` in the clone, and the file came out unchanged from r16's, so every
main figure of the three levels (slack, IR drop, power, area and the rest) equals r16's. The record check
is not applicable in a run that writes the record.

Rebuilt results
---------------

.. list-table::
   :header-rows: 1

   * - result
     - compared with
     - outcome
   * - A0 routed DEF
     - r16 (and r12)
     - byte-identical
   * - A1 routed DEF and ECO netlist
     - r16 (and r12)
     - byte-identical
   * - B0 routed DEF
     - r16
     - byte-identical
   * - A0 and B0 synthesized netlists
     - r16
     - byte-identical
   * - views, clk to ``out_valid`` (fast, typical, slow)
     - r16
     - A0 0.795, 1.231, 2.010 ns; A1 0.795, 1.231, 2.011 ns; B0 0.774, 1.227, 2.040 ns; 0 faults each

Own checks
----------

Every own check of the three revisions passed as in r16: the floorplan and scan check (A0 48.58% placed
and 2.22% spares, B0 48.94% and 2.19% against B0's band), the four-state and scan-shift runs, the SRAM
clocks, the feed points, the bench at MAC_COUNT 4 and 6, the A1 ECO netlist against the A1 RTL, the drop-in
check (``397 pins and 56 TopMetal1 straps (VDD 28, VSS 28) of the reference compared, outline and die area
equal``), and B0's bench cases:

.. code-block:: text

   bench-cases: +test=lane15,+seed=12 on rtl passed in 464 ms
   bench-cases: +test=iterations,+seed=13 on rtl passed in 465 ms
   bench-cases: +test=lane15,+seed=12 on build/b0/synth/cwe_synth.v passed in 1853 ms
   bench-cases: +test=iterations,+seed=13 on build/b0/synth/cwe_synth.v passed in 1993 ms
   bench-cases: +test=lane15,+seed=12 on build/b0/pnr/final.v passed in 1956 ms
   bench-cases: +test=iterations,+seed=13 on build/b0/pnr/final.v passed in 2097 ms

Not run or not covered
----------------------

``make mutant-methods`` and ``make mutant-proofs`` are not part of ``make signoff`` (see record r19 for the
former on this commit's successor). The GDS files were not compared byte by byte, since their records carry
the time of writing. The record check compared nothing, because the run wrote the record.
