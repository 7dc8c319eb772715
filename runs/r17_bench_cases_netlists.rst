r17: the B0 review's bench cases on the netlists
================================================

Commit b693bb2 lets the lane-15 and iteration runs of the bench patch ``tests/cases/b0_bench.patch``
(findings B2 and B3 of the design review) take netlists after the RTL. Until then they ran on the RTL
alone. No RTL, constraint, layout or sign-off input changed, so this record has no layout picture; the
netlists are those of record r16 (the B0 routed netlist and DEF, and A0's synthesized and placed netlists,
have the same SHA-256 as r16's; B0's synthesized netlist was resynthesized by ``make b0-synth`` and also
has r16's SHA-256).

What ran, on the build folder of the working copy, at 4 threads:

.. code-block:: text

   make bench-cases-placed      (A0: RTL, build/synth/cwe_synth.v, build/pnr/7_place_detail.v)
   bench-cases: +test=lane15,+seed=12 on rtl passed in 450 ms
   bench-cases: +test=iterations,+seed=13 on rtl passed in 454 ms
   bench-cases: +test=lane15,+seed=12 on build/synth/cwe_synth.v passed in 1402 ms
   bench-cases: +test=iterations,+seed=13 on build/synth/cwe_synth.v passed in 1734 ms
   bench-cases: +test=lane15,+seed=12 on build/pnr/7_place_detail.v passed in 1409 ms
   bench-cases: +test=iterations,+seed=13 on build/pnr/7_place_detail.v passed in 1859 ms

   make b0-bench-cases-routed   (B0: RTL, build/b0/synth/cwe_synth.v, build/b0/pnr/final.v)
   bench-cases: +test=lane15,+seed=12 on rtl passed in 377 ms
   bench-cases: +test=iterations,+seed=13 on rtl passed in 425 ms
   bench-cases: +test=lane15,+seed=12 on build/b0/synth/cwe_synth.v passed in 1378 ms
   bench-cases: +test=iterations,+seed=13 on build/b0/synth/cwe_synth.v passed in 1697 ms
   bench-cases: +test=lane15,+seed=12 on build/b0/pnr/final.v passed in 1520 ms
   bench-cases: +test=iterations,+seed=13 on build/b0/pnr/final.v passed in 1997 ms

Each run checked the same counts on every design: ``lane15`` 1,305 outputs at 7.3529 ns (1,306 at
6.25 ns) and 8 results, ``iterations`` 1,638 outputs (1,639) and 8 results, with 0 errors.

Seen to fail: ``make bench-cases-bad-netlist`` copies A0's synthesized netlist with every
``sg13g2_and2_1`` (916 instances) made an ``sg13g2_or2_1``. Both runs failed on the copy (1,505 and 1,838
errors; the first in each is ``APPLY_BUSY never clears``, followed by unknown outputs against the model and,
in ``lane15``, wrong weight and status readback) and passed on the RTL, and the target passed:

.. code-block:: text

   bench-cases: failed: cwe_and_as_or:+test=lane15,+seed=12 cwe_and_as_or:+test=iterations,+seed=13
   bench-cases-bad-netlist: every run fails on the faulty netlist and passes on the RTL

CI now runs ``bench-cases-placed``, ``bench-cases-bad-netlist`` and ``b0-bench-cases-placed`` in place of
the RTL-only ``bench-cases`` and ``b0-bench-cases``, and ``make signoff`` runs ``b0-bench-cases-routed``
among B0's own checks. ``make signoff`` itself was not run again for this record.

What this does not cover: the runs are zero-delay simulations of the cell models (``FUNCTIONAL``, no SDF),
so they show the netlists' function at the B0 review's corner cases, not their timing; they give no coverage
figure; and the faulty netlist is A0's only. While preparing the record, one direct call of the B0 sub-make
without the B0 variables resynthesized B0 with A0's constraints into ``build/b0/synth``; ``make b0-synth``
restored it with r16's SHA-256 before the B0 runs above, and only the ``b0-*`` targets set those variables.
