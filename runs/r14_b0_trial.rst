r14: trial synthesis and first layouts of B0 at 6.25 ns
=======================================================

The B0 sources (``rtl/`` with ``eco/cwe_a1.patch``, no timing patch) were synthesized for 6.25 ns with
the platform's cell Liberty that the layout and sign-off read, and laid out three times from stage 1 on
8 threads with the A0 settings, the B0 band and B0's own mode constraints. Each layout took about
8 minutes. The first two were timed by ``signoff run --only timing``.

.. image:: img/r14_routed.png

Synthesis without the shared constraint files
---------------------------------------------

The first synthesis read ``constraints/b0/cwe_b0_func.sdc`` but none of the files that it sources from
``constraints/``, because synthesis reads an SDC only in the folders that it is given:

.. code-block:: text

   Warning: [SDC-002] constraints/b0/cwe_b0_func.sdc:8: couldn't read "constraints/b0/../cwe_clocks.sdc":
   no such file in the folders that may be read (/opt/signoff, /work/main/constraints/b0)

That netlist had no uncertainty, derates, port budgets or crossing bounds (38,577 cells, 48.64% placed).
Its layout 1 still met 6.25 ns, and sign-off's timing group on it read setup +0.238 ns and hold
+0.041 ns. Synthesis now also reads ``constraints/`` (A0's netlist is byte-identical with the change),
and the B0 utilization band is centred on the corrected trial below.

Layout 2 repaired the routed layout in the new order of stage 12 (setup on the slow extraction, hold on
the fast one with the hold repair free to break setup as read there, setup again on the slow extraction). On the layout-1 netlist
every round was undone for too little gain, and the final slack did not move.

Trial synthesis with every constraint
-------------------------------------

.. code-block:: text

   cells 38693
   registers 5701
   worst slack -0.7309
   floorplan: cells with scan flip-flops      675928 um2
   floorplan: spares, 100 groups of 148.8      14878 um2
   floorplan: placed utilization before repair 48.86%

Synthesis's own estimate (ideal clocks, wires by fan-out) is pessimistic here as in A0, where it read
-0.667 ns at 7.3529 ns for the release netlist that signed off with +1.076 ns (run r12). B0's band is one point either side of 48.86%, 47.9% to
49.9% (``flow/settings_b0.tcl``).

Layout 3
--------

.. list-table::
   :header-rows: 1

   * - figure
     - layout 1
     - layout 3
   * - synthesis
     - without the shared files
     - every constraint
   * - placed utilization
     - 48.64%
     - 48.86%
   * - flow final setup, func slow
     - +0.240 ns
     - +0.167 ns
   * - flow final hold, func fast
     - +0.044 ns
     - +0.021 ns
   * - global route
     - 871 gcell edges over the adjusted capacity
     - 1,051 gcell edges over the adjusted capacity, all with free tracks
   * - router violations
     - 0
     - 0

Layout 3 is the B0 layout of run r15. Its worst setup class at sign-off is the SRAM read path, as the
budget predicted. The power-iteration and ``snap_valid`` classes, which the release layout would have
missed by 0.03 and 0.01 ns at 6.25 ns, closed without an RTL change once synthesis and repair aimed at
6.25 ns, so B0 carries no timing patch.

Not run here: the bench on the netlists and the own checks, which come with run r15.
