r10: proofs of the three surviving mutants
==========================================

Mutants 9, 90 and 91 of the mutation check (MAC_COUNT 2) survive every bench run, and r04 gives reasons
why no input can show them. This run tried to prove each of them equal to the unchanged RTL. None of the
three was proven, so they stay listed as undecided, not as unreachable.

Each mutant is kept as a patch of the RTL in ``tests/cases/mutants``, written from the change that the
mutation check reports. ``make mutant-proofs`` applies each patch to a copy of ``rtl/`` in
``build/mutant-proofs``, synthesizes the copy and asks the equivalence checker to prove the netlist equal
to the unchanged RTL from reset. Both designs start with ``rst_n`` and ``hresetn`` held low for four
cycles, ``scan_en`` and ``test_mode`` are held at 0, and registers are not paired one to one. Registers
without a reset power up alike in both designs. Mutant 91 changes the power iteration only, so it is
proven on ``cwe_power_iter`` alone with ``rst_sync_n`` as its reset, which covers every use of that unit
in the block. The target fails unless every proof passes, and names each mutant that is undecided or
not equivalent.

No bounded depth can cover the longest schedule of the block, so only an unbounded proof was asked for.
At INT_LEN 16,384 and ITER 32 the next integration starts L + 2 + 2I = 16,450 window boundaries after
the first, at least 72 cycles apart (see the specification, section Integration). That is at least
1,184,400 cycles, and the frame timer waits without limit for the first ``snap_valid`` after reset.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - method
     - depth
     - result
     - time
   * - 9
     - test enable of the shadow clock gate of weight 13 held at 1
     - whole block, unbounded
     - none
     - undecided, no relation between the registers found
     - 532 s and 542 s (budget 600 s); 719 s (budget 900 s)
   * - 90
     - filled flags of the capture slots without reset
     - whole block, unbounded
     - none
     - difference on ``A_DIN[16]`` of ``u_cv0``, an SRAM pin that the check compares; undecided on a
       third run
     - 202 s and 196 s; 515 s
   * - 91
     - ``scaled_read`` of the power iteration held at 1
     - ``cwe_power_iter`` alone, unbounded; whole block
     - none
     - undecided on both
     - 553 s and 563 s (unit, budget 600 s); 820 s (unit, budget 900 s); 737 s (block)
   * - observable
     - OUT_SHIFT resets to 9 instead of 8
     - whole block, unbounded
     - none
     - not equivalent at ``ahb_hrdata[0]``
     - 33 s to 39 s
   * - none
     - the unchanged RTL
     - whole block, unbounded
     - none
     - proven
     - 22 s

The target was run twice on the three patches with a budget of 600 s each, first with two threads and
then with four. Both runs gave the same results, and the second printed:

.. code-block:: text

   mutant 9 (cwe): undecided after 542 s, report in /var/cache/cwe-build/mutant-proofs/9/proof
   mutant 90 (cwe): NOT EQUIVALENT after 196 s, report in /var/cache/cwe-build/mutant-proofs/90/proof
   mutant 91 (cwe_power_iter): undecided after 563 s, report in /var/cache/cwe-build/mutant-proofs/91/proof
   mutant-proofs: not proven: 9(undecided) 90(not equivalent) 91(undecided)

The same target on ``tests/cases/mutants/observable.patch`` alone failed as it must:

.. code-block:: text

   mutant observable (cwe): NOT EQUIVALENT after 33 s, report in /var/cache/cwe-build/mutant-proofs/observable/proof
   mutant-proofs: not proven: observable(not equivalent)

The set-up itself can pass. The netlist of the unchanged RTL, synthesized by the same script, was proven
equal to the RTL from reset in 22 s, so the undecided results come from the mutants and not from the
reset, the clocks or the boxes.

Mutant 90 is not shown at a port. The check treats the SRAMs as boxes and compares their input pins, and
the operand difference reaches the write data of the covariance banks through the multipliers, which
run in every cycle. The two runs of the target named runs of 454 and 1,486 frames from reset to that pin,
without a full witness, so whether the bank is written in that cycle is not shown. A third run of the
same job with three threads and a trace asked for found no such run and ended undecided after 515 s, so
the checker does not give the same answer every time on this job. In the first window after reset no
pass is running, so the banks are not written then, and the first pass reads only the operands copied
at the second window boundary (see the specification, sections Capture and Integration). This is the
argument of r04, and it is still reasoning only. A proof needs the write data compared only when a bank
is written, which the set-up of this run does not do.

Because the equivalence checker gave no answer on mutant 91, the open tools stood in on the unit. Yosys
built a miter of the unchanged and the mutated ``cwe_power_iter`` with every register starting at zero,
which is the reset state of every register that has a reset, and ABC ran on it. ``dprove`` found no
failing output in 17 frames and reached its conflict limit, and it was stopped after about six minutes to
stay within four threads. ``pdr``, after ``scorr``, was still in frame 3 when the 1,300 s time-out
stopped it. Neither is a proof, and the 17 frames are far short of one pass.

Not done: no test kills any of the three, and none was written, because each change is believed to be
unseen at the ports for the reasons above and in r04. No proof ran with the SRAM write data masked by
its enables, with more than 900 s of budget on the whole block, or with invariants given to the checker
as hints. The miter and ABC commands of the stand-in ran in the build folder and are not kept. The
mutation check still reports the three survivors.
