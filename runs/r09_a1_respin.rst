r09: revision A1, the metal-only respin, signed off
==================================================

Revision A1 adds the clip skip and the sticky output-saturation flag to the A0 layout of r08 by changing
Metal1 to Metal5 and their vias only. ``make a1-signoff SIGNOFF_FLAGS="--record -j 8"`` on commit
d542d86 ended in SIGNOFF PASS at the limits of A0, and every own check on the A1 layout passed. The A0
sign-off was repeated on commit 69e5936 (``make signoff``, no ``--record``) and passed again with its
record check, so A0 is unchanged by the work on A1.

.. image:: img/r09_eco.png

The picture (``make a1-picture``) shows the SRAM strips, every spare group in grey, the spares that A1
uses as dots and the routed wires of every net that they join, red for the clip skip and blue for the
saturation flag. Those nets include A0 nets that gained a load (the sample reset, the bus address, DONE),
drawn whole. The saturation logic spans the output register in the south band, under the DL2 strip, and
the AHB register file above it.

The patch
---------

``eco/cwe_a1.patch`` changes four RTL files. The capture control takes ``aligned_clip`` and fills a slot
on ``accept_clean`` = ``accept`` AND NOT ``aligned_clip``. The crossing unit collects ``out_sat`` in
``sat_collect`` and loads ``result_sat`` with the result register. The bus slave keeps ``done_prev`` and
``sat_status`` and reads SAT as ``sat_status`` OR the arrival at the rise of DONE.

The A1 bench found the first patch one edge late: SAT read 0 in the first cycle in which DONE read 1,
which the specification does not allow, and a firmware write of 0x41 after such a read would clear a
flag that it had never seen.

.. code-block:: text

   ERROR: tb/cwe_tb.sv:144: tb: saturated outputs: SAT 0 in the read at which DONE rises, expected 1

The read now includes the arrival, and the held flag takes the read value less a clear. The bench then
passed in four states, but the sign-off's bench, built in two states, failed ``sat_flag``: the model
marked an open value with X, which a two-state build reads as 0. An explicit no/yes/either type replaced
it. Both new tests fail on the A0 RTL with the A1 bench (``clip_skip`` on WEIGHT0, SCALE and EMPTY,
``sat_flag`` on SAT reading 0).

The layout change
-----------------

``flow/eco_a1.tcl`` reads the A0 routed database, applies the edits of ``flow/eco_a1_patch.tcl`` and
routes only the nets whose pins changed. Each spare is taken nearest to the net that it joins, and a
spare flip-flop only from the tree of its own clock. The script stops if a change takes more than 30
gates; at a limit of 10 it stopped as it should:

.. code-block:: text

   Error: eco_a1.tcl, 375 eco: saturation takes 15 spare gates, over the limit of 10

.. list-table::
   :header-rows: 1

   * - change
     - spare gates
     - spare flip-flops
   * - clip skip
     - 1
     - 0
   * - output saturation
     - 17
     - 4 (two on ``clk``, two on ``hclk``)

The router finished with no violation and ``check_antennas`` found none. Sign-off's frozen check gives
0 cells added, removed, resized or moved and 73 nets routed again (90 in the first whole run).

Three things went wrong on the way, each seen in a run:

* The first pick of flip-flops ignored their clock and put SAT on a ``clk`` spare, which failed the
  crossing's path delay by 0.16 ns. Flip-flops are now taken from their own clock's tree.
* The flag and the carried bit were first placed by the result register, 1 mm from ``out_sat``, which
  arrives late: the path to the flag met setup by 0.06 ns at global route. Both now sit by the output
  register, and the early result load is brought to them.
* The STATUS address decode first took spares by the ``ahb_hrdata[6]`` pin, up to 413 um from the bus
  address register. The first whole A1 sign-off (commit 69e5936) passed, but the extra wire on
  ``bus_address[0]`` cut the hclk read path to ``ahb_hrdata[15]`` from +1.055 to +0.317 ns. The decode
  now takes spares by the register, and that path is at +0.979 ns.

The own checks of that first run stopped early for a reason of the Makefile: they ran in a make that
read A1's design description, which found the A0 layout out of date against the A1 RTL and began to
rebuild it, until the scan stitch stopped on the A1 netlist. The own checks now run in makes that keep
A0's description (``make a1-own-checks``), and ``make layout`` rebuilt the A0 layout to a routed DEF and
netlist identical to those of r08.

Equivalence
-----------

Against the resynthesized A1 RTL, the sign-off's equivalence check left 36 registers of the combiner
undecided, because synthesis restructured the multipliers. A run with ``patience = 4`` had not decided
after 35 minutes and was stopped. The A1 sign-off therefore compares the layout with the ECO netlist:
the A0 synthesized netlist with the same edits, applied by ``flow/eco_a1_netlist.tcl`` with the spares
named as the layout took them. The project's own equivalence check (``make a1-equiv``) proves that
netlist against the A1 RTL: its verdict was EQUIVALENT, with exit code 0 (the checker's own lines are
kept in ``tools/``). On its first try it found the rebuilt result load inverted. The acknowledge synchronizer resets to 1,
and synthesis keeps such a register inverted behind a reset flip-flop, so its Q pin is the complement.
The script now takes the complement and stops if the register is not of that kind. The sign-off's rtl
check compares the A1 layout with the A1 RTL directly and passed.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 152 s
   PASS  slack        42 of 42 items passed, 167 s
   PASS  frozen       8 of 8 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 521 s
   PASS  rtl          7 of 7 items passed, 580 s
   PASS  lvs          10 of 10 items passed, 847 s
   PASS  drc          3 of 3 items passed, 2599 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cwe_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   make a1-equiv: EQUIVALENT (exit 0)
   XPROP PASS
   SCAN SHIFT PASS
   check_sram_clocks: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (r08, 69e5936)
     - A1 (d542d86)
   * - setup slack, slow corner
     - +0.609 ns
     - +0.609 ns (the same correlator path)
   * - worst hclk setup slack
     - +1.055 ns
     - +0.979 ns (``bus_address[0]`` to ``ahb_hrdata[15]``)
   * - hold slack, worst over modes and corners
     - +0.092 ns
     - +0.092 ns
   * - placed cells, cell area
     - 48,009, 764,828 um\ :sup:`2`
     - 48,009, 764,828 um\ :sup:`2`
   * - wire, vias
     - 3.75 m, 386,491 vias
     - 3.76 m, 386,748 vias
   * - power on the workload, typical corner
     - 64.6 mW
     - 64.8 mW
   * - static IR drop, VDD
     - 0.112%
     - 0.113%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - bench, coverage
     - 9 runs, 100% lines, 99.7% branches
     - 11 runs, 100% lines, 99.7% branches
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The same ``make a1-signoff`` (with ``-j 8`` and no ``--record``) was then run from a fresh clone of commit
8e090c6 with an empty build folder and an empty HOME. It rebuilt synthesis, the A0 layout, the A1 change
and the ECO netlist, giving a routed A0 DEF, an A1 DEF and an ECO netlist identical to those of this run,
and ended with ``SIGNOFF PASS cwe_a1: 30 passed`` in 51 minutes, its ``record`` check passing all 17 items
against ``runs/signoff.csv`` and every own check passing. ``lock`` was not applicable there, because that
clone had no locked copy beside it. CI (``.ci/run``) passed on the same commit in 10 minutes.

Not checked, or checked only in part: the clip skip is built for the flag timing that the interface
document states (``snap_clip`` sampled with ``snap_valid``), and the approval of that timing by the
down-converter's owner is not recorded here. The A1 crossing entry names the spare flip-flops that the
script took, so it must be edited if the script ever takes others. The rtl check leaves 234 of 19,406
compare points on random cycles, as in A0. No test withdraws a saturated result by ``rst_n`` just before
DONE rises, so the bench's "either" paths for SAT are not exercised. Under A1 the existing tests with
heavy clipping and long delays capture mostly empty windows; they pass but exercise less of the data
path than in A0.
