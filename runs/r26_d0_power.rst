r26: revision D0, clock gating for power in C0's outline
=========================================================

D0 is C0's RTL with ``d0/cwe_d0.patch`` (100 clock gates over 3,765 flip-flops), laid out in C0's floorplan
by ``make d0-layout THREADS=8`` with the gates moved to the centroid of their flip-flops before legalizing
and the sizing-recovery stage after the repair of the routed layout. A first sign-off run of ``cwe_d0`` on
the first form of the patch decided the last RTL change. The layout that was signed off is the one that the
release run r27 built from a fresh clone (DEF SHA-256 281d85ac009491d2, byte-identical to the working
build), and every figure below is from r27 unless it names the first run.

.. image:: img/r26_d0_routed.png

First sign-off run
------------------

The first run passed every check of the layout, with 44.00 mW on the workload, but the RTL check could not
read the RTL:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 128 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: ...
   note: survivors were not tried for equivalence: ... a cell that cannot be modelled, $mem_v2
   SIGNOFF FAIL cwe_d0 (not signed off): 28 passed; failed: rtl, record

The accumulators ``y_re`` and ``y_im`` were still unpacked arrays, each element written in a block of its own
on its own gated clock, so the reader took each array as one memory with 16 write clocks, which it cannot
map. The same memory stopped the mutation check's proofs of survivors. The patch now declares them as packed
arrays of 16 registers, and the weight update takes ``$signed`` before its shift. The locked bench passed on
the new RTL and on its synthesized netlist from random and all-ones starts before r27.

Layout
------

.. list-table:: D0's layout against C0's (runs r21 and r27)
   :header-rows: 1

   * - figure
     - C0
     - D0
   * - cells synthesized, area (with SRAMs)
     - 38,022, 990,430 um\ :sup:`2`
     - 32,778, 944,841 um\ :sup:`2`
   * - clock gates
     - 64
     - 164
   * - placed utilization before repair
     - 65.35%
     - 62.64% (band 61.6% to 63.6%)
   * - spare groups, routed share
     - 123, 2.38%
     - 124, 2.56%
   * - cells resized by the sizing recovery
     - not run
     - 1,909, setup +0.467 to +0.400 ns in the flow
   * - flow's final setup and hold, slow and fast corners
     - +0.338 ns, +0.024 ns
     - +0.393 ns, +0.039 ns
   * - routed cell area
     - 769,480 um\ :sup:`2`
     - 721,879 um\ :sup:`2`

The gates stand a median 4.2 um from the centroid of their flip-flops (``make d0-gate-report``). The four
write-data gates of the correlator stand 36 to 88 um from theirs and the SRAM read-register gates up to
30 um, since their 64 flip-flops line a strip's pin edge of 784 um, so a flip-flop can be up to 481 um
from its gate. Each such gate and its flip-flops stand in one pin band. The recovery stage found little
above the 0.40 ns margin, and the repair after it rerouted 3,819 nets with no router violation.

Timing at sign-off
------------------

``make d0-gate-report`` on sign-off's parasitics, one corner a session:

.. code-block:: text

   gate_report: slow setup whole design                  0.479 ns  u_combiner.weight_re[1][7]$_DFF_P_/Q -> u_combiner.term_im[1][20]$_DFF_P_/D
   gate_report: slow setup clock gate enables            0.959 ns  snap_valid -> u_delay_line.g_delay[0].u_delay_gate.u_cell/GATE
   gate_report: slow setup correlator write data         0.640 ns  u_correlator.first_q$_DFF_PP0_/Q -> u_correlator.bank_din[247]$_DFF_P_/D
   gate_report: fast hold whole design                  0.040 ns  snap_data[115] -> u_snap_in.g_lane[7].sample[3]$_DFF_P_/D
   gate_report: fast hold clock gate enables            0.273 ns  u_power_iter.acc_row_en$_DFF_PP0_/Q -> u_power_iter.u_row_sum_gate.u_cell/GATE
   gate_report: fast hold covariance bank inputs        0.075 ns  u_correlator.bank_din[235]$_DFF_P_/Q -> u_correlator.u_cv3.u_macro/A_DIN[43]

The worst setup path moved from C0's capture registers (+0.381 ns) to the combiner's rotator, which D0
does not gate. The enable of the delay register's gate, taken from ``snap_valid`` before lock, keeps
+0.959 ns within the 3.3 ns input budget (F3). The hold of the bank inputs at the fast corner rose from
+0.035 ns in C0 to +0.075 ns, since the gated write data launches later (F4). The worst hold is C0's
input register path.

Power
-----

.. list-table:: Power on the workload by part, typical corner (``make c0-power-table``, ``make d0-power-table``)
   :header-rows: 1

   * - part
     - C0 mW
     - D0 mW
   * - flip-flops
     - 28.15
     - 14.21
   * - clock-tree buffers and inverters, trunk
     - 11.86
     - 6.10
   * - clock gates
     - 0.17
     - 0.43
   * - SRAMs
     - 13.29
     - 12.95
   * - other buffers, inverters and hold cells
     - 5.29
     - 5.11
   * - other logic
     - 5.94
     - 5.42
   * - total
     - 64.70
     - 44.22

.. list-table:: The ``clk`` tree by level (``make c0-clock-tree-power``, ``make d0-clock-tree-power``)
   :header-rows: 1

   * - level
     - C0 cells, mW
     - D0 cells, mW
   * - root and taps (levels 0 and 1)
     - 9, 0.46
     - 9, 0.46
   * - levels 2 to 7 above any gate
     - 818, 10.50
     - 285, 3.97
   * - clock gates
     - 64, 0.17
     - 159, 0.42
   * - below the gates
     - 285, 0.14
     - 1,195, 1.27
   * - flip-flops' own power, ungated and gated sinks
     - 25.25, 1.73
     - 5.54, 8.01

The figures of the tree are the instance table's, so a sink's power includes its data pin. The 3,765
flip-flops of the gated banks take 6.21 mW against 20.47 mW in C0. The gates pass the shares of clock edges
given in the specification's results of D0, which agree with the load shares derived from the schedule.

Function and proofs
-------------------

Sign-off ran every bench run on the RTL and, from random and all-ones starts, on the synthesized and routed
netlists (gatesim 22 of 22), 100% of lines and 99.66% of branches, and mutants 27 of 30 and 18 of 20 in
control caught. The survivors are 7 (``u_correlator.u_cv2.rdata[48]`` inverted), 10 (C0's survivor 9, a
test pin), 27 (``acc_y_en`` stuck at 1 in one accumulator's enable), 91 (C0's) and 108 (``~cfg_ack`` in the
configuration load stuck at 0). Survivor 7 changes a result only when an imaginary entry of CV2 carries
across bit 16 between two reads, which no locked run reaches. The new bench case ``carry16``
(``tests/cases/d0_bench.patch``) catches it on a patched copy and passes on D0's RTL, synthesized and routed
netlists and on C0's RTL. Survivors 27 and 108 change nothing that a port can see: every item that is not
a read carries row and column 0, so ``acc_target`` is 15 whenever ``acc_y_en`` is low, and a reload of the
configuration copy takes the transfer buffer, which holds until the acknowledge. This is read from the RTL,
and the mutation check did not prove it. ``make d0-unit-proofs`` proves every changed unit equal to C0's.

Not done or weak
----------------

- The ``carry16`` case and the unit proofs run outside the sign-off command's checks: ``make
  d0-bench-cases-mutant`` runs in CI and ``make d0-bench-cases`` in D0's own checks, and the release run
  r27 started before either was added, so both were run on r27's build by hand.
- The proofs of the correlator and the power iteration rest on lemmas and on cut multipliers, and the one
  of the power iteration on Yices alone, which the requirements allow since no sum there is wider than
  32 bits. Scan shift is out of their scope (``scan_en`` held at 0).
- The flow reads D0's setup 86 ps below sign-off's, beyond the aim of 50 ps (pending row
  ``d0-flow-vs-signoff``).
- The sizing recovery saved little (on a copy of C0 it saved 0.19 mW); its share of D0's saving was not
  measured apart.
