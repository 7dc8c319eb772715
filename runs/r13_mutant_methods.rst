r13: unit miters with invariants for the surviving mutants
==========================================================

Run r10 asked the equivalence checker to prove each surviving mutant equal to the RTL from reset, on
the whole block or on ``cwe_power_iter``, with no hint of why the change is unseen, and all three stayed
undecided. This run takes a different route. Each mutant is proven on a miter of the unchanged and the
mutated RTL of the few units that decide it. The reasons of r04 are written as assertions about both
copies, and SymbiYosys proves all of them together by k-induction, so every invariant that the
induction rests on is proven too. ``make mutant-methods`` runs the jobs that ``tests/mutants.mk`` lists,
and ``tests/formal/run_method.sh`` builds each one in ``build/mutant-methods`` with a wall-clock limit.

Every input of a miter is free in every cycle, shared by both copies. Both copies start in reset, and
registers without a reset power up alike in both, as in r10. The product registers of every multiplier
are cut in both copies. Each product is then free, except that equal operands in one cycle give equal
products in the next, so no solver compares two multipliers and a proof holds for any multiplier,
the real one included. The clock gates are read through a latch model of ``sg13g2_slgcp_1`` (the
Liberty's ``latch_posedge_precontrol``), which ``formalff -declockgate`` turns into clock enables.

Mutant 90
---------

The miter holds ``cwe_capture``, ``cwe_ctrl`` and ``cwe_correlator``. The SRAM wrappers are cut, and
the proof script joins the read data of each bank in the two copies, so both copies read the same words
as long as their memories were written alike. The assertions compare every output of the three units
in every cycle, the enable of each bank in every cycle, its address, read and write enables whenever it
is enabled, and its write data whenever it is written. Together these show that both memories always
hold the same words, which is what the shared read data stand for.

A counter in the miter counts the window boundaries since the last reset, up to two, and a second one
the cycles since the second boundary. The invariants state that the filled flags agree from the first
boundary on and the operand registers from the second, that the crossbar, product and write-data
registers follow the operands by one, two and three cycles, that every control register agrees, that
the control unit leaves IDLE only after a boundary, that a pass runs only after the second boundary with
its step count no greater than the second counter, and that bank writes and the largest-diagonal
tracking need at least three cycles after the second boundary. ``frame_tick`` is a free input, so the
proof covers any frame timing, stretched frames and resets at any cycle included. It passed at depth 4
in 11 s.

Mutant 91
---------

The miter holds ``cwe_power_iter`` alone. The change lets the row sum take a product in every cycle.
The invariants give the sequencer's shape: the slot stays at or below 140 and is 0 when the unit is
idle, entry (row, column) is entry ``slot`` of the upper triangle in row-major order while entries are
issued, and the entry counters stand at (0, 0) otherwise. Down the pipeline, a stage without a read
carries entry (0, 0), the first read after such a stage is entry (0, 0), and the stage after each flush
slot holds a read. Every register but ``scaled_read``, ``acc_row_en`` and the row sum agrees in both
copies, and the row sums agree whenever an accumulator or a row term takes them. Together these say
that the extra loads fall only on the idle slots, that each loads entry (0, 0) with a set row start, and
that the first read of the next product loads the row sum afresh before anything takes it.

Z3 did not finish the induction step in 900 s. The job runs on Yices instead. The installed Yices can
pass a false property on a 64-bit sum, but no sum in this unit is wider than 32 bits, and the same job
on Yices does not pass the observable power-iteration mutant below. The proof passed at depth 2 in 362
to 474 s over three runs.

Mutant 9
--------

The proof has two parts. The first is a miter of ``cwe_combiner`` alone under one assumption on its
inputs: while a loaded weight set waits for its swap (``pending`` set and no load), ``pi_weights`` does
not change. The invariants state that the changed shadow register of weight 13 always holds the weights
of the cycle before, that it agrees with the unchanged one whenever ``pending`` is set, and that every
other register agrees. This part passed at depth 4 in 7 s.

The second part must show that assumption on the unchanged RTL. The weight register of the power
iteration loads only on ``accept_start`` or ``norm_valid``, so the check states that neither loaded it
in the cycle before any cycle in which the combiner waits for a swap. It runs on ``cwe_snap_in``,
``cwe_capture``, ``cwe_ctrl``, ``cwe_power_iter`` and ``cwe_combiner``, with the delay-line and
correlator outputs free. ABC's PDR gave no answer, at frame 147 after 600 s in a first run and at
frame 68 after 900 s in the run below. The assumption rests on the schedule. An iteration of I products
ends within about 141 I + 9 cycles, while the control unit stays in ITERATE for 2I + 1 boundaries of at
least 72 cycles each, and at least two more boundaries, with a frame start between any two, come before
the next ``pi_start``. No invariant for that counting argument was written, so mutant 9 stays
undecided.

Observable mutants
------------------

Each proof was run on a mutant that its units do show, kept in ``tests/cases/mutants``, by ``make
mutant-methods-bad METHOD_TIMEOUT=900``. None passed. Only the first gave a counterexample, and the
other two ended undecided because their base cases are too short to reach a difference:

.. code-block:: text

   mutant combiner_observable (combiner_miter): counterexample after 1 s, log in build/mutant-methods/combiner_observable/sby.log
   mutant capture_observable (capture_miter): undecided (sby exit 4) after 7 s, log in build/mutant-methods/capture_observable/sby.log
   mutant power_iter_observable (power_iter_miter): undecided (sby exit 4) after 18 s, log in build/mutant-methods/power_iter_observable/sby.log
   mutant-methods-bad: no proof passed an observable mutant

``combiner_observable`` never loads the shadow register of weight 13, and the base case failed at step 1
on the assertion that this register tracks the weights of the cycle before. ``capture_observable`` no
longer clears the filled flags at the window boundary. The base case of depth 4 does not reach a
difference, and the induction step fails on the assertion that the filled flags agree after the first
boundary. A bounded run of the same miter to depth 14, made by hand and not kept, gave the trace, with
the flags apart at step 4. ``power_iter_observable`` marks a read one stage early, and the induction step
fails on the assertion that the changed copy's row sum loads whenever the unchanged one's does. These
failures also show that the assertions of each miter are checked after the first cycle, so the passes
above are not vacuous.

Results
-------

``make mutant-methods METHOD_TIMEOUT=900`` printed:

.. code-block:: text

   mutant 9 (combiner_miter): proven after 7 s, log in build/mutant-methods/9/sby.log
   mutant 9-hold (weight_hold): undecided (time-out at 900 s) after 900 s, log in build/mutant-methods/9-hold/sby.log
   mutant 90 (capture_miter): proven after 12 s, log in build/mutant-methods/90/sby.log
   mutant 91 (power_iter_miter): proven after 474 s, log in build/mutant-methods/91/sby.log
   mutant-methods: not proven: 9-hold(undecided)

.. list-table::
   :header-rows: 1

   * - mutant
     - method
     - verdict
     - time
   * - 9
     - combiner miter under the weight-hold assumption, k-induction depth 4, Z3
     - proven
     - 7 s
   * - 9
     - weight-hold assumption on the unchanged units, PDR
     - undecided (time-out)
     - 600 s and 900 s
   * - 90
     - miter of capture, control and correlator with the SRAMs cut, k-induction depth 4, Z3
     - proven
     - 11 s and 12 s
   * - 91
     - miter of the power iteration with the sequencer invariants, k-induction depth 2, Yices
     - proven
     - 390 s, 362 s and 474 s
   * - 91
     - the same job on Z3
     - undecided (time-out)
     - 900 s

Mutant 90 and mutant 91 are unreachable at the ports of their units, and so at the block's, under the
conditions above. Mutant 9 stays open until the weight-hold assumption is proven. No killing test was
written, since no mutant was shown reachable.

Not covered: the proofs are at MAC_COUNT 2, where the mutants were drawn. The read-data join of the
SRAM cut, the product cut and the latch model of the clock gate are set in the proof scripts and are not
checked themselves. ``scan_en`` and ``test_mode`` are free inputs, but the RTL has no scan chains, so
shift mode is covered only as far as the clock gates go. The mutation check of the sign-off command still
reports the three survivors.
