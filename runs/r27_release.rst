r27: release 1.4 of A0, A1, B0, C0, C1 and D0
=============================================

Commit a936ae2 was cloned into a fresh folder, with an empty build folder and an empty HOME, and ``make
signoff SIGNOFF_FLAGS="--record -j 4" THREADS=8`` ran there once, starting at 21:04 UTC. The recipe builds
A0, A1 and B0 in one make beside C0, C1 and D0 in another, then runs the sign-off command for the six
levels, four at once and each further one when one ends, and then the own checks. The run ended at 23:19
UTC after 135 minutes with ``signoff: 12 passed, 0 failed``: the layouts and views took 20 minutes, the
sign-off runs 105 (C1's started at 22:14 when C0's ended, D0's at 22:31 when A0's ended, and D0's ended at
23:09) and the own checks 10. CI (``.ci/run`` on the same commit) ran beside the layouts from 21:06 to
21:24. The peak memory stayed 3.3 GB below the machine's, so four runs at once stay.

.. image:: img/r26_d0_routed.png

The picture is D0's routed layout of this run.

The clone stood outside the folder that holds the locked limits, so the lock check was not applicable in
it (the lock check printed N/A), and each level counts one check fewer than in r25. ``signoff
lock`` in the working checkout on the same commit gave ``LOCK PASS`` (6 locked files unchanged).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cwe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_b0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_c0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_c1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_d0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   spare_share: PASS, spares are 2.56% of cell area, at least 2%
   spare-share-bad-two-fifths: PASS, two fifths of the groups fewer is under the share
   check_dropin: PASS, 397 pins and 48 TopMetal1 straps (VDD 24, VSS 24) of the reference compared, outline and die area equal
   clip-timing-swap: ontime bench, +test=clip_skip,+seed=10 on build/c1/pnr/final.v failed on the clip timing alone, as it must (1749 ms)
   signoff: peak memory in use 45020 MB of 48327 MB
   signoff: 12 passed, 0 failed

With ``--record`` the run wrote the rows of every level into ``runs/signoff.csv``. The rows of A0, A1, B0,
C0 and C1 came out as r25 wrote them, and the rows of ``cwe_d0`` were added. C1's own checks ran the new
bad-input cases of its change stops and of the clip-timing swap, which passed.

Layouts against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
     - against r25
   * - A0 ``build/pnr/final.def``
     - a20349b89fd85be8
     - byte-identical
   * - A1 ``build/a1/pnr/final.def``
     - 5df07ea8a208a67d
     - byte-identical
   * - B0 ``build/b0/pnr/final.def``
     - 437d2249bcfa4178
     - byte-identical
   * - C0 ``build/c0/pnr/final.def``
     - 87be4576c7afa2c7
     - byte-identical
   * - C1 ``build/c1/pnr/final.def``
     - 5e22fef7977b1691
     - byte-identical
   * - A1 and C1 ECO netlists
     - f59be23d5947dc2c, 28f3e8e8f64d1078
     - byte-identical
   * - D0 ``build/d0/pnr/final.def``
     - 281d85ac009491d2
     - new (record r26)

Not run in this record
----------------------

``make d0-bench-cases-mutant`` and the ``carry16`` case on D0's netlists, and ``make d0-unit-proofs``, were
added after commit a936ae2 and were run by hand on this run's build: the case passed on D0's RTL,
synthesized and routed netlists, and all seven units were proven. The commits after a936ae2 change
documents, records, ``runs/signoff.csv``, ``tools/README.rst``, those two targets and their files, the gate
report script, and the make lines that run them, and none of them changes a layout, view or check result of
this run.
