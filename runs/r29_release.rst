r29: release 1.5 of A0, A1, B0, C0, C1 and D0
=============================================

Commit f38982e was cloned into a fresh folder beside the project's own, with an empty build folder and an
empty HOME, and ``make signoff SIGNOFF_FLAGS="--record -j 4" THREADS=8`` ran there once, starting at 08:22
UTC. The layouts and views took 12 minutes, the six sign-off runs 71 (C1's started at 09:05 when one of
the first four ended, D0's at 09:12) and the own checks the rest. The run ended at 09:45 UTC after 83
minutes with ``signoff: 12 passed, 0 failed``. CI (``.ci/run`` on the same commit, in another fresh clone)
ran beside the layouts and the first sign-off runs from 08:22 to 08:37 and passed its 31 steps. The peak
memory stayed 4.0 GB below the machine's.

.. image:: img/r29_a0_routed.png

The picture is A0's routed layout of this run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cwe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cwe_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cwe_c1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cwe_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ir drop/VDD 0.17917 % (at most 1.5), 2.15 mV at input62251 (1364.23, 11.062)        (cwe_c0)
   spare_share: PASS, spares are 2.16% of cell area, at least 2%                        (A0)
   check_dropin: PASS, 397 pins and 48 TopMetal1 straps (VDD 24, VSS 24) of the reference compared, outline and die area equal
   clip-timing-swap: ontime bench, +test=clip_skip,+seed=10 on build/c1/pnr/final.v failed on the clip timing alone, as it must (1114 ms)
   spare_hops: PASS, all 19 used spares within 183 um
   bench-cases: +test=apply_busy_reset,+seed=15 on build/bench-cases/apply-busy/d0/netlists/build_d0_pnr_final.v passed in 2175 ms
   signoff: peak memory in use 44298 MB of 48327 MB
   signoff: 12 passed, 0 failed

The clone stood beside the folder of the locked limits, so the lock check ran in every level and passed,
with the static IR-drop limit of 1.5% per rail that the locked limits now give. With ``--record`` the run
wrote the rows of every level into ``runs/signoff.csv``. The own checks ran the bench case
``apply_busy_reset`` on each revision's RTL and routed netlist.

Against release 1.4
-------------------

.. list-table:: Sign-off figures of r27 and r29
   :header-rows: 1

   * - level
     - setup (ns)
     - hold (ns)
     - IR drop VDD, VSS (%)
     - power (mW)
     - wire (m)
   * - A0
     - +0.991, +0.723
     - +0.045, +0.019
     - 0.128, 0.106; 0.113, 0.123
     - 66.3, 65.28
     - 3.62, 4.04
   * - A1
     - +0.991, +0.170
     - +0.045, +0.019
     - 0.128, 0.106; 0.113, 0.123
     - 66.4, 65.39
     - 3.63, 4.05
   * - B0
     - +0.270, +0.161
     - +0.049, +0.066
     - 0.101, 0.147; 0.131, 0.176
     - 79.29, 78.58
     - 3.93, 3.71
   * - C0
     - +0.381, +0.887
     - +0.025, +0.047
     - 0.22, 0.15; 0.179, 0.151
     - 64.70, 64.39
     - 3.26, 3.23
   * - C1
     - +0.363, +0.896
     - +0.022, +0.047
     - 0.22, 0.16; 0.180, 0.152
     - 64.73, 64.42
     - 3.26, 3.24
   * - D0
     - +0.479, +0.701
     - +0.040, +0.039
     - 0.14, 0.12; 0.167, 0.127
     - 44.22, 44.07
     - 3.16, 3.13

A1's worst setup path runs from the change's spare flip-flop ``spare_24_sdfrbp`` on ``hclk``, 459 um from
the point that it joins, through the spare gates of the SAT read to the output ``ahb_hrdata[6]``, within
its 4.5 ns budget by +0.170 ns. In r27 A1's worst path was
A0's, and the slack of this path there was not recorded. A0's wire grew by a tenth on the new placement,
and its setup leaves +0.72 ns. A1 reroutes 138 nets (65 in r27), C1 56 (58).

.. list-table:: Layouts of this run
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
     - against r28
   * - A0 ``build/pnr/final.def``
     - 3a3e14f34e380904
     - byte-identical
   * - A1 ``build/a1/pnr/final.def``
     - 3c1547fe272fdfed
     - byte-identical
   * - B0 ``build/b0/pnr/final.def``
     - c29d83aa7a4d9176
     - byte-identical
   * - C0 ``build/c0/pnr/final.def``
     - b3782e34b8d10ed7
     - byte-identical
   * - C1 ``build/c1/pnr/final.def``
     - eede5d9df71d016e
     - byte-identical
   * - D0 ``build/d0/pnr/final.def``
     - c9bf5e6193c52090
     - byte-identical
   * - A1 and C1 ECO netlists
     - dc931fd7e3012504, 33ffde6e6f77db4a
     - not compared

The mutation checks left survivors of the same numbers as in r27: 9, 90 and 91 in A0 to C1, and 7, 10, 27,
91 and 108 in D0.

Not run in this record
----------------------

``make d0-unit-proofs`` and ``make c0-fallback-proofs`` run outside ``make signoff``. Both ran in the
working checkout on the layouts and sources of r28, which these match, and passed (record r28).
