r19: the weight-hold obligation of mutant 9 proven by k-induction
=================================================================

Run r13 proved mutant 9 unseen at the ports of ``cwe_combiner`` under one assumption: while a loaded
weight set waits for its swap (``pending`` set and no ``load``), ``pi_weights`` does not change. The
check of that assumption on the unchanged ``cwe_snap_in``, ``cwe_capture``, ``cwe_ctrl``,
``cwe_power_iter`` and ``cwe_combiner`` (job 9-hold) ended undecided after 600 s and 900 s of PDR. This
run writes the counting argument of r13 into the same check as invariants, and k-induction proves the
property together with every invariant. Mutant 9 is therefore unseen at the combiner's ports, and so at
the block's, in every state that the five units can reach.

Why the weights hold
--------------------

The property is unchanged from r13: the weight register of the power iteration, which loads only on
``accept_start`` or ``norm_valid``, was not loaded in the cycle before any cycle in which the combiner
waits for a swap. The RTL gives it from the following facts, where I is ITER + 1 and cycles are counted
from the window boundary at which the last pass ends and the iteration falls due.

- The frame timer only stretches a frame, so frames start at least 8 cycles apart. An off-phase
  ``snap_valid`` in at least one of every 7 cycles stalls it for as long as it goes on, and frames,
  boundaries and ``pi_start`` stop together.
- Frame 8 of one window starts at least 72 cycles after frame 8 of the window before. Its boundary
  (``win_end``) comes exactly 12 cycles after its start, and so 9 cycles after its ``frame_tick[2]``.
- The control unit enters ITERATE with a count of 2I and leaves it at the (2I + 1)-th boundary, at
  least 144 I + 72 cycles later. ``pi_start`` only follows a boundary passed in COLLECT.
- Slot s of product p is issued at cycle 2 + 141 p + s. The weight register loads for the last time at
  cycle 141 I + 4, and ``pi_done`` is set at 141 I + 5.
- A loaded set waits from the cycle after ``pi_done`` until the next ``frame_tick[2]``. Because every
  boundary follows a ``frame_tick[2]`` by 9 cycles, a set can still wait at a boundary only if
  ``pi_done`` came at most 9 cycles before it, that is by cycle 141 I + 14.

ITERATE therefore outlasts every waiting set by at least 3 I + 58 cycles, and no ``pi_start`` can meet
one. The two further boundaries that a new integration needs before its own ``pi_start`` are margin
that the proof does not use. At ITER 0 the count reaches zero at the second boundary, which can come at
cycle 144, before ``pi_done`` at 146, so the protection rests on the third boundary alone. An empty
covariance sets ``pi_done`` with ``pi_empty``, which loads nothing, and a reset clears the five units
together.

No input is constrained after the reset of the first cycle. ``snap_valid`` and ``scan_en`` are ports,
and ``rst_sync_n`` may fall in any cycle. The configuration, the delay change, the largest diagonal and
the delay-line and correlator outputs, which come from units left out of the proof, may change in every
cycle, which is more than those units can do. Stalled, stretched and off-phase frames, ITER 0 to 31,
resets and abandons at any cycle are therefore all covered.

Proof
-----

Five counters in ``tests/formal/weight_hold.sv`` measure the schedule. Each resets with the units and
holds its top value once reached.

.. list-table::
   :header-rows: 1

   * - counter
     - cycles since
     - top
   * - ``frame_age``
     - the last frame start (``frame_next``)
     - 31
   * - ``previous_frame_age``
     - the frame start before it
     - 31
   * - ``frame8_age``
     - the last start of a frame 8
     - 127
   * - ``iteration_age``
     - the boundary at which the iteration fell due (``iteration_due``)
     - 8,191
   * - ``flush_age``
     - the last flush slot of the power iteration (slot 136)
     - 255

The invariants state:

- Frame timer: before lock every counter is at its top, ``frame_tick`` is clear and the window frame is
  8. After lock ``frame_age`` plus ``remaining`` is at least 8, each bit k of ``frame_tick`` is set
  exactly when a frame started k + 1 cycles ago, and the two last starts lie at least 8 cycles apart.
- Windows: in frame j = 0 to 7 of a window ``frame8_age`` is at least 8 (j + 1) + ``frame_age``, in
  frame 8 it equals ``frame_age`` and in frame 0 ``previous_frame_age``. ``last_frame`` follows from
  these, and ``win_end`` is set exactly when ``frame8_age`` is 12.
- Control unit: in ITERATE the count is at most 2I, and ``iteration_age`` is at least 72 times the
  boundaries passed since the iteration fell due plus a lower bound on the cycles since the last
  boundary. ``pi_start`` is set exactly when ``iteration_age`` is 1.
- Power iteration: while it runs, ``iteration_age`` is 2 + 141 p + s with p no greater than ITER and s
  no greater than 140. The flush pipeline (``req_flush`` to ``norm_valid``) is set exactly 1 to 7 cycles
  after a flush slot, and each stage's last flag marks the final product. ``pi_done`` is set only at
  ``iteration_age`` 141 I + 5, or 2 when the covariance is empty.
- Waiting set: ``pending`` implies ITERATE, no empty result, no running iteration and ``iteration_age``
  above 141 I + 5, and no frame started between 4 cycles ago and 2 cycles before ``pi_done``, so none
  gave a ``frame_tick[2]`` since.

SymbiYosys proves them by k-induction at depth 2 on Z3, in 68 s in the run below and 70 s, 86 s and
101 s in earlier runs. Outside the make target, and not kept, the same script passed on Yices at depth 3
in 8 s and on Z3 at depth 3 in 143 s. No sum in the model is wider than 29 bits. The first attempt failed its induction step on
``win_end``: the frame 0 invariant then held only while ``frame8_age`` was at most 30, so an unreachable
state could show a frame 8 that started 9 cycles earlier (by ``previous_frame_age`` and ``last_frame``)
with a ``frame8_age`` of 42. Stating the frame 0 invariant against ``previous_frame_age`` closed it.

The proof reads the units from the job's mutant copy, which is the unchanged RTL when the job has no
patch, so that a patched copy can be checked by the same proof. ``run_method.sh`` now accepts a dash
for the module to rename.

Seen to fail
------------

``tests/cases/mutants/ctrl_observable.patch`` gives ITERATE a count of I instead of 2I, so a new
integration can reach its ``pi_start`` while a set still waits. ``make mutant-methods-bad`` runs two
jobs on it. In the first (``ctrl_observable``) the proof's induction step fails on the two ITERATE
invariants (``weight_hold.sv`` lines 337 and 341), so the job ends undecided. The second
(``ctrl_observable_case``, ``tests/formal/weight_hold_case.sby``) is a bounded search of 680 cycles
with ABC's ``bmc3`` on the property alone, without the invariants (``WEIGHT_HOLD_CASE``), and with the
inputs pinned to one case: ENABLE 1, ITER 2, INT_LEN 0, no delay change, a largest diagonal of 1, no
reset after the first cycle, and ``snap_valid`` only in cycle 1 until cycle 600. It finds the property
itself failing at step 655 after 27 s. The trace is written by the simulator of the formal tools
(``vcd_sim``), because the SMT solver's replay of it had not ended after 14 minutes. The same case on
the unchanged RTL finds no failure to depth 680 in 30 s. In the trace on the mutant:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 1
     - ``snap_valid`` locks the frame timer
   * - 77, 149, 221
     - boundaries: integration start, pass, iteration due
   * - 222
     - ``pi_start``, ITERATE count 3 (6 in the RTL)
   * - 438, 509, 581
     - count zero; new integration starts; its pass
   * - 641
     - frame 8 starts, and off-phase ``snap_valid`` at 643 and 646 stretch it
   * - 648, 649
     - last ``norm_valid``; ``pi_done`` 428 cycles after the boundary, the set waits from 650
   * - 653
     - boundary, iteration due
   * - 654
     - ``pi_start`` while the set waits, and ``accept_start`` loads the weight register
   * - 655
     - ``pending`` set and the register loaded: the assertion fails

The stretch delays the next frame start to cycle 654, so its ``frame_tick[2]`` comes only after the
load. The cycles are those of the trace of ``ctrl_observable_case`` in the run below.

Results
-------

.. code-block:: text

   make mutant-methods METHOD_DIR=build/mutant-methods-r19 METHOD_TIMEOUT=900
   mutant 9 (combiner_miter): proven after 8 s, log in build/mutant-methods-r19/9/sby.log
   mutant 9-hold (weight_hold): proven after 68 s, log in build/mutant-methods-r19/9-hold/sby.log
   mutant 90 (capture_miter): proven after 11 s, log in build/mutant-methods-r19/90/sby.log
   mutant 91 (power_iter_miter): proven after 371 s, log in build/mutant-methods-r19/91/sby.log
   mutant-methods: every job proven

   make mutant-methods-bad METHOD_DIR=build/mutant-methods-r19-bad METHOD_TIMEOUT=900
   mutant combiner_observable (combiner_miter): counterexample after 1 s, log in build/mutant-methods-r19-bad/combiner_observable/sby.log
   mutant capture_observable (capture_miter): undecided (sby exit 4) after 7 s, log in build/mutant-methods-r19-bad/capture_observable/sby.log
   mutant power_iter_observable (power_iter_miter): undecided (sby exit 4) after 18 s, log in build/mutant-methods-r19-bad/power_iter_observable/sby.log
   mutant ctrl_observable (weight_hold): undecided (sby exit 4) after 19 s, log in build/mutant-methods-r19-bad/ctrl_observable/sby.log
   mutant ctrl_observable_case (weight_hold_case): counterexample after 27 s, log in build/mutant-methods-r19-bad/ctrl_observable_case/sby.log
   mutant-methods-bad: no proof passed an observable mutant

   tests/formal/run_method.sh build/mutant-methods-r19-case 900 hold_case:-:weight_hold_case:-
   mutant hold_case (weight_hold_case): no counterexample to depth 680 (bounded) after 30 s, log in build/mutant-methods-r19-case/hold_case/sby.log

.. list-table::
   :header-rows: 1

   * - job
     - r13
     - r19
   * - 9-hold
     - PDR, undecided (time-out at 600 s and 900 s)
     - k-induction depth 2, Z3, proven in 68 s
   * - 9, 90, 91
     - proven
     - proven, unchanged proofs
   * - ctrl_observable
     - none
     - not proven (induction fails), and the property fails at step 655 in the bounded case

With this run every surviving mutant (9, 90 and 91) is proven unreachable at the ports of its units
under the conditions of r13 and this record. No killing test can exist for any of them, and none was
written.

Not covered: the proof is at MAC_COUNT 2. The capture's slots are outside the property's cone, so K does
not enter the argument, but no other width was run. The clock gates are read through the latch model of
r13, and the asynchronous reset is taken at cycle level. The step from this property to the assumption of
the combiner miter (``pi_weights`` equal to its value of the cycle before) rests on the weight register
loading only on ``accept_start`` or ``norm_valid``, which the RTL shows and no tool checks. The
mutation check of the sign-off command still reports the three survivors, because it measures the
testbench.
