============================
Culion-CWE integration notes
============================

The combining-weight engine ``cwe`` is one hard block in IHP SG13G2 with a
sample clock ``clk`` (136 MHz), an asynchronous AHB fabric clock ``hclk``
(100 MHz), eight RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs and full scan. Every
signal pin is on the south edge. Signals are routed on Metal1 to Metal5, the
supply grid ends in TopMetal1 straps, and TopMetal2 belongs to the chip.
Revision A0 is the base layout with spare cells. Revision A1 is its metal-only
respin, which keeps the outline, the pins, the placement and the clock tree of
A0 and differs in Metal1 to Metal5 and their vias only. Revision B0 is a
full-layer revision with ``clk`` at 160 MHz that drops into the place of A0
and A1, as described in `Revision B0`_. Revision C0 is a full-layer
revision in a die 25% smaller, with its own abstract (`Revision C0`_).
Revision C1 is the metal-only respin of C0 for a down-converter that presents
the clip bit one cycle after ``snap_valid``, and it keeps the abstract of C0
(`Revision C1`_). Revision D0 is a full-layer revision of C0 with clock
gates for power, which drops into C0's place with C0's abstract pins
(`Revision D0`_). The ports and registers are specified in the Culion-CWE
interface document, and the behaviour behind them in the Culion-CWE
specification.

In release 1.5 every full-layer revision (A0, B0, C0 and D0) is laid out
from the RTL in which STATUS.APPLY_BUSY covers the resend after ``rst_n``
alone, in the outlines and with the pins and TopMetal1 straps of release 1.4.
The cells and their placement differ, so each layout of release 1.5
replaces that of the earlier releases, together with its views and its spare
map. A1 and C1 are metal-only respins of the release 1.5 A0 and C0, and an A0
or C0 built from an earlier release cannot take them. A0 keeps its name,
because no parts were made from an earlier A0.

Every measured figure below is given with the run that made it. Run r28 laid
out the six revisions of release 1.5 in the working checkout, and run r29,
the release run of release 1.5, rebuilt them from a fresh clone with routed
DEFs byte-identical to r28's, wrote their views and signed off all six (see
`Sign-off results`_). A few figures that do not depend on the layout come from
earlier runs and name them.

Views
=====

``make views`` writes the views of each revision into the views folder of
that revision. Every revision has the files below, and the metal-only
revisions A1 and C1 also have the list of the spares that they use.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``cwe.gds``
     - routed layout merged with the kit's layouts of the cells and the SRAM,
       top cell ``cwe``
   * - ``cwe.lef``
     - abstract with the outline, the signal pins, the supply straps and
       obstructions on Metal1 to TopMetal1, opened by one track pitch around
       each pin
   * - ``cwe.v``
     - routed netlist, with the spare cells, tie cells and fill
   * - ``cwe_<corner>.lib``
     - timing model of the ``func`` mode, for the corners
       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``cwe_<corner>.spef``
     - parasitics of the routed layout at that corner
   * - ``cwe_func_<corner>.sdc``, ``cwe_shift_<corner>.sdc``
     - the block's constraints of one mode at that corner, in one file
   * - ``cwe_spares.csv``
     - spare-cell map (group, instance, cell, placement origin in um, clock
       net of a spare flip-flop)
   * - ``cwe_spares_used.csv``
     - the spares that the change uses, with the change, the clock and the
       distance in um from the net that each one joins (A1 and C1). C1's list
       also names the cell that each distance is measured to and the net that
       the spare drives.

.. list-table:: Origin of the views
   :header-rows: 1

   * - revision
     - layout
     - run
   * - A0
     - the routed layout of the A0 sign-off
     - r29
   * - A1
     - the metal-only change of the A0 routed layout
     - r29
   * - B0
     - the routed layout of the B0 sign-off, written by ``make b0-views``
     - r29
   * - C0
     - the routed layout of the C0 sign-off, written by ``make c0-views``
     - r29
   * - C1
     - the metal-only change of the C0 routed layout, written by
       ``make c1-views``
     - r29
   * - D0
     - the routed layout of the D0 sign-off, written by ``make d0-views``
     - r29

Each corner's SPEF is extracted with the kit's nominal extraction rules, with
every capacitance scaled by 1.12 at the slow corner, 1.0 at the typical corner
and 0.88 at the fast corner, as sign-off extracts. A SPEF therefore belongs to
its own corner and is read only with that corner's libraries and SDC.

The views were timed with the open flow platform's copy of the kit's cell
Liberty, revision 0.1.3 (``sg13g2_stdcell_<corner>.lib`` in
``platforms/ihp-sg13g2/lib`` of the flow installation), which sign-off reads
too, and with the kit's Liberty of the SRAM
(``RM_IHPSG13_1P_64x64_c2_bm_bist_<corner>.lib``). The chip must read these
files with the netlist and SPEF. The kit's own cell Liberty of revision 0.1.4
reads the block's worst setup path slower than sign-off, as the Culion-CWE
specification, section Timing closure, shows. The SRAM's fast view is
characterized at -55 C, against -40 C for the cells of the fast corner.

The timing models are written from an SDC that holds the port budgets of the
``func`` mode but no driving cell, clock uncertainty or on-chip variation,
because the chip applies its own margins to the model's arcs. Each corner is
written in a session of its own. The models hold no ``shift`` mode, so
``scan_en`` and ``test_mode`` have no arcs, and the shift is timed at the chip
on the netlist and SPEF with ``cwe_shift_<corner>.sdc``.

Each SDC stands alone and reads no procedures of the sign-off command. It
holds the clocks with their uncertainty, 5% on-chip variation, the driving
cell and loads, the case analysis of its mode, the port budgets and the reset
and crossing exceptions, and it sets every clock propagated. Every port
budget counts from the clock arrival at a reference register (see `Port
budgets`_) and is written as a number that includes that corner's arrival.
A comment above the budgets names the reference register of each clock and
gives its early and late arrival. The numbers hold at their own corner only.

``make views`` also times each revision's views as the chip reads them. For
every mode and corner the open timer (``sta``) reads only ``cwe.v``, the
SPEF and the SDC of the views with the Liberty above. The check fails where a
name in the SDC matches nothing, where an endpoint is unconstrained or a port
has no budget (``rst_n`` is timed by its ``set_max_delay`` alone), or where
the worst setup or hold slack lies more than 20 ps from the flow's final
figure of the same mode and corner. The typical corner, for which the flow has
no final figure, is checked for names and endpoints only. Each result is the
last line of ``check_<mode>_<corner>.log`` in the views folder. The check can
be run by hand from the repository, here for A0 in ``func`` at the slow
corner:

.. code-block:: sh

   CHECK_TOP=cwe CHECK_NETLIST=build/views/a0/cwe.v \
   CHECK_SPEF=build/views/a0/cwe_slow_1p08V_125C.spef \
   CHECK_SDC=build/views/a0/cwe_func_slow_1p08V_125C.sdc \
   CHECK_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib" \
   CHECK_ASYNC_INPUTS=rst_n CHECK_SCENE=func_slow CHECK_FIGURES=build/pnr/final_slack.csv CHECK_TOLERANCE=0.020 \
   sta -no_splash -exit scripts/check_handoff_sdc.tcl

.. list-table:: Worst slack of the views in the open timer (ns, run r29)
   :header-rows: 1

   * - mode, corner
     - A0 setup
     - A0 hold
     - A1 setup
     - A1 hold
   * - ``func``, slow_1p08V_125C
     - 0.6350
     - 0.1268
     - 0.0876
     - 0.1268
   * - ``func``, typ_1p20V_25C
     - 2.1267
     - 0.0576
     - 2.1195
     - 0.0576
   * - ``func``, fast_1p32V_m40C
     - 2.6416
     - 0.0235
     - 2.6361
     - 0.0235
   * - ``shift``, slow_1p08V_125C
     - 27.0124
     - 0.1728
     - 27.0139
     - 0.1731
   * - ``shift``, typ_1p20V_25C
     - 28.1193
     - 0.1032
     - 28.1202
     - 0.1034
   * - ``shift``, fast_1p32V_m40C
     - 28.7276
     - 0.0506
     - 28.7281
     - 0.0507

At the slow and fast corners every figure lies within 1 ps of the flow's final
figure, except A1's ``func`` setup at the slow corner, which the open timer
reads 13 ps below the flow's 0.1005 ns. Sign-off times the layout with the
block's own constraints, which these files resolve, and does not read the
hand-off SDCs.

Some figures rest on the SRAM's abstract, in which the macro is a set of pins
and obstructions, or on the typical corner alone. They are estimates.

.. list-table:: Figures that are estimates or checked in part
   :header-rows: 1
   :widths: 25 75

   * - figure
     - what it rests on
   * - static IR drop
     - The SRAMs draw their current at the Metal4 supply pins of the abstract,
       so the drop inside an SRAM is not included. The feed points assume the
       y positions of the chip's TopMetal2 straps (see `Power`_). Estimate.
   * - power on the workload
     - The typical corner alone, with the SRAM's typical model, and activity
       without cell delays. Estimate.
   * - DRC and LVS
     - The SRAMs are black boxes, checked at their pins. Metal density is not
       checked.
   * - routing over the SRAM strips
     - The router uses the Metal2 and Metal4 gaps that the SRAM's abstract
       leaves between its supply pins. DRC with the SRAMs as black boxes
       finds no marker there.

Pins
====

The pins follow the order of the Culion-CWE interface document, section
Ports, from west to east. The snapshot lanes follow the down-converter's lane
order with lane 0 at the west, and the output and AHB pins follow the
demodulator's and the fabric's order. The north, east and west edges carry no
signal pin. The abstract obstructs every layer up to TopMetal1 over the whole
block outside the pin openings, so the chip can route over the block on
TopMetal2 only. The table is the same for A0, A1 and B0, and C0 and C1 have
the pins of `Pins of C0`_.

.. include:: pins.rst

Port budgets
============

The block is signed off with the port budgets below. Each budget counts from
the clock arrival at a reference register, the register whose arrival lies
nearest the mean arrival of the block's registers at that corner. The chip's
part of every port path must fit in the budget. Every input is driven as from
sg13g2_buf_4, and every output carries 20 fF. A stronger driver or a smaller
load is allowed, and a weaker driver or a larger load leaves the block's
timing unchecked.

.. list-table:: Port budgets by mode
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (7.3529 ns, 10 ns)
     - ``shift`` (40 ns, 40 ns)
     - load
   * - ``snap_data``, ``snap_valid``, ``snap_clip`` in
     - ``clk``
     - 3.3 ns max, 0 min
     - 3.3 ns max, 0 min
     -
   * - ``out_valid``, ``out_i``, ``out_q`` out
     - ``clk``
     - 3.7 ns max, 0 min
     - 3.7 ns max, 0 min
     - 20 fF
   * - ``ahb_*`` in, ``hresetn``
     - ``hclk``
     - 4.5 ns max, 0 min
     - 4.5 ns max, 0 min
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` out
     - ``hclk``
     - 4.5 ns max, 0 min
     - 4.5 ns max, 0 min
     - 20 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 25% of the period (1.838 ns)
     - 25% of the period (10 ns)
     - 20 fF (out)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 25% of the period (2.5 ns)
     - 25% of the period (10 ns)
     - 20 fF (out)
   * - ``rst_n``
     - ``clk``
     - asynchronous, the block's wire from the pin within one ``clk``
       period, no hold
     - held high
     -
   * - ``scan_en``, ``test_mode``
     -
     - low, static
     - high, static
     -

The reference register and its arrival move with the corner and the
revision, and are the same in both modes. An input delay adds the late
arrival to its maximum and the early arrival to its minimum. An output delay
takes the early arrival from its maximum and the late arrival from its
minimum, and both output delays give back the spread of early and late
arrival on the clock path that every register shares with the reference,
which the comment gives. For example, the snapshot inputs of A0 in ``func``
at the slow corner have ``set_input_delay -max 4.5147``, that is 3.3 ns after
a ``clk`` arrival of 1.2147 ns (run r29).

.. list-table:: Clock arrival at the reference register, early and late (ns, run r29)
   :header-rows: 1

   * - clock
     - corner
     - A0
     - A1
   * - ``clk``
     - slow_1p08V_125C
     - 1.0990, 1.2147
     - 1.0993, 1.2150
   * - ``clk``
     - typ_1p20V_25C
     - 0.7003, 0.7740
     - 0.7005, 0.7742
   * - ``clk``
     - fast_1p32V_m40C
     - 0.4753, 0.5253
     - 0.4754, 0.5255
   * - ``hclk``
     - slow_1p08V_125C
     - 0.9323, 1.0304
     - 0.9325, 1.0307
   * - ``hclk``
     - typ_1p20V_25C
     - 0.6049, 0.6686
     - 0.6050, 0.6687
   * - ``hclk``
     - fast_1p32V_m40C
     - 0.4202, 0.4644
     - 0.4205, 0.4648

Crossings and resets at the chip
--------------------------------

``clk`` and ``hclk`` are asynchronous. Inside the block every signal between
them passes a two-flop synchronizer or is held until a synchronized request,
and each such path is bounded by one period of the receiving clock with no
hold check. The timing model cannot carry these bounds. Two of them reach the
ports. The result register, on ``clk``, drives ``ahb_hrdata`` through the read
multiplexer and is read only under the synchronized request, so the model has
``clk`` arcs to ``ahb_hrdata``. ``rst_n`` is asynchronous and released through
the reset synchronizer, yet the model has a ``clk`` setup arc on it. With the
timing model, the chip applies these lines, where ``$cwe`` is the block's
instance and ``$clk`` and ``$hclk`` are the chip's clocks at its ``clk`` and
``hclk`` pins:

.. code-block:: tcl

   set_case_analysis 0 [get_pins $cwe/scan_en]
   set_case_analysis 0 [get_pins $cwe/test_mode]

   set_max_delay -ignore_clock_latency -from [get_clocks $clk] -through [get_pins $cwe/ahb_hrdata[*]] -to [get_clocks $hclk] 10.0
   set_false_path -hold -from [get_clocks $clk] -through [get_pins $cwe/ahb_hrdata[*]] -to [get_clocks $hclk]

   set_false_path -through [get_pins $cwe/rst_n]

When the chip times the block flat from ``cwe.v`` and the SPEF, the block's
own crossings are timed as chip paths, and the chip applies the bounds of the
``func`` SDCs to them:

.. code-block:: tcl

   set_max_delay -ignore_clock_latency -from [get_clocks $clk] -to [get_clocks $hclk] 10.0
   set_max_delay -ignore_clock_latency -from [get_clocks $hclk] -to [get_clocks $clk] 7.3529
   set_false_path -hold -from [get_clocks $clk] -to [get_clocks $hclk]
   set_false_path -hold -from [get_clocks $hclk] -to [get_clocks $clk]
   set_max_delay -ignore_clock_latency -through [get_pins $cwe/rst_n] 7.3529
   set_false_path -hold -through [get_pins $cwe/rst_n]

These lines cover every path between the two clocks, so a chip with crossings
of its own between them restricts the lines to the block's paths. A
``set_clock_groups -asynchronous`` between the two clocks removes these paths
from timing, and must not replace the bounds. In ``shift`` every bound takes
the 40 ns period.

The SRAM inputs need up to 1.22 ns of hold at the slow corner (run r08).
Every SRAM pin is reached only from registers inside the block, which carry
their own hold repair, so no port has an SRAM hold requirement.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 7.3529 ns (136 MHz)
     - 40 ns (25 MHz)
     - 0.22 ns
     - 0.05 ns
   * - ``hclk``
     - 10 ns (100 MHz)
     - 40 ns (25 MHz)
     - 0.30 ns
     - 0.05 ns

The block is signed off with 5% on-chip variation on every path, setup at the
slow corner and hold at the slow and fast corners.

``rst_n`` resets the sample domain. It is asserted asynchronously and may be
released at any time, since the reset synchronizer releases the domain at the
second rising ``clk`` edge after ``rst_n`` rises. ``hresetn`` resets the AHB
domain without a synchronizer. It is asserted asynchronously and must be
released synchronously to ``hclk``, within the 4.5 ns input budget, because
its recovery and removal are timed against ``hclk``.

Each reset must last at least 4 ``clk`` cycles and at least 4 ``hclk``
cycles, which is 40 ns, with both clocks running. At that length both
handshakes between the domains are idle when the reset ends. A clock that is
stopped during a reset freezes its side, which resumes where it stopped.

.. list-table:: What each reset alone does at the ports
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - sample ports
     - AHB ports
   * - ``rst_n``
     - ``snap_valid`` is ignored while ``rst_n`` is low and at the first two
       edges after it rises. The first ``snap_valid`` sampled at the third
       edge is taken and sets the frame phase. ``out_valid``, ``out_i`` and
       ``out_q`` are 0.
     - Transfers continue. STATUS.DONE falls within three ``hclk`` cycles
       and the held result reads 0. The last applied configuration is sent
       again, with APPLY_BUSY at 1 until it is loaded.
   * - ``hresetn``
     - Snapshots and outputs continue. The sample domain keeps its
       configuration until the reset configuration arrives (ENABLE 0, every
       delay 0, OUT_SHIFT 8), which abandons an integration that is
       collecting or in passes.
     - Transfers have no effect while ``hresetn`` is low, and
       ``ahb_hreadyout`` stays 1 and ``ahb_hresp`` OKAY. A transfer sampled
       at the edge that releases ``hresetn`` is ignored, and one sampled at
       the next edge is taken. STATUS then reads APPLY_BUSY 1 and DONE 0, and
       a result still held shows as DONE within three more cycles.

A reset during a transfer between the clocks is described in the Culion-CWE
specification, section Handshakes in flight.

Scan
====

Full scan uses eight chains, and no chain mixes ``clk`` and ``hclk``
flip-flops.
Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. Position 0 is the
flip-flop next to ``scan_in[k]`` and the last position drives
``scan_out[k]``. Each chain ends on a flip-flop with a reset, so that
``scan_out`` is known from the reset on. Every spare flip-flop is stitched
into a chain of its own clock. A1 uses four spare flip-flops in their places,
so the chains, their lengths and their order are those of A0.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 7 8 10 10 8 42 15

   * - chain
     - clock
     - scan-in, scan-out
     - flip-flops
     - spare flip-flops
     - positions of the spare flip-flops
     - run
   * - 0
     - ``clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 791
     - 26
     - 4, 16, 17, 161, 169, 170, 294, 305, 306, 350, 351, 377, 391, 429, 445,
       458, 503, 535, 550, 568, 619, 634, 663, 773, 781, 789
     - r29
   * - 1
     - ``clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 791
     - 10
     - 40, 49, 232, 257, 446, 458, 604, 608, 751, 752
     - r29
   * - 2
     - ``clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 791
     - 7
     - 33, 91, 200, 342, 406, 520, 740
     - r29
   * - 3
     - ``clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - 791
     - 10
     - 8, 23, 99, 227, 363, 369, 457, 522, 605, 728
     - r29
   * - 4
     - ``clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - 791
     - 19
     - 28, 37, 85, 282, 295, 363, 367, 529, 530, 548, 550, 639, 666, 688, 690,
       723, 747, 770, 771
     - r29
   * - 5
     - ``clk``
     - ``scan_in[5]``, ``scan_out[5]``
     - 791
     - 10
     - 1, 2, 143, 164, 331, 353, 516, 535, 738, 755 (A1 uses 738 and 755)
     - r29
   * - 6
     - ``clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 792
     - 21
     - 0, 1, 83, 84, 100, 103, 126, 131, 149, 151, 156, 207, 210, 213, 219,
       221, 248, 478, 485, 712, 726
     - r29
   * - 7
     - ``hclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 272
     - 10
     - 89, 93, 102, 138, 144, 151, 202, 206, 208, 214 (A1 uses 151 and 214)
     - r29

The test sequence is:

#. Hold ``rst_n`` and ``hresetn`` high and set ``test_mode`` high. It stays
   high, and static, for the whole test.
#. Set ``scan_en`` high and shift with ``clk`` and ``hclk`` at 25 MHz
   (40 ns). A full shift of the longest chain takes 792 cycles, 31.7 us
   (run r29).
#. Set ``scan_en`` low for the capture cycles, then high again to shift out.

``test_mode`` bypasses the reset synchronizer, so ``rst_n`` reaches the
sample domain's flip-flops directly, and holds every SRAM disabled. The SRAMs
are therefore not tested by scan, and their BIST inputs are tied inside the
block. ``scan_en`` drives the scan enable of every flip-flop and the test
enable of every clock gate, so every gated clock runs during the shift.

The signed-off modes are ``func`` and ``shift``. The capture cycles, with
``test_mode`` high and ``scan_en`` low, are not a signed-off mode and their
timing is not checked. The project's own checks simulate the shift through
all eight chains of each routed netlist. The logic of A1
differs from that of A0 in the clip skip and the saturation flag, so capture
patterns are made from the netlist of each revision.

Power
=====

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running
over the whole height. VDD and VSS straps alternate, each net repeating every
75.6 um, and the supply pin table gives the position of the first strap of
each. The straps connect down to the Metal1 rails at every crossing, and
Metal5 carries straps over the SRAMs only. The block has no TopMetal2.

The chip feeds the straps from its own horizontal TopMetal2 straps, each net
repeating every 100 um. The block's straps take current from the chip only
through the vias where the two cross, so sign-off took the feed points at
those crossings, with ideal supplies there. The chip's strap positions are not
known to the block, so sign-off assumed VDD straps at y = 50 um plus multiples
of 100 um (308 points) and VSS straps at multiples of 100 um from 100 um
(280 points), in the coordinates of the pin table. The chip's TopMetal2 over
the block must keep 5 um between lines where one is wider than 5 um and they
run side by side for over 50 um (TM2.bR), power straps included.

Static IR drop is limited to 3% of the supply on each rail, shared between
the levels because their drops add. The block is allowed 1.5% from its feed
points to the cell rails, and the chip 1.5% down to the feed points.

.. list-table:: Static IR drop from the feed points (estimate)
   :header-rows: 1

   * - rail
     - A0
     - A1
     - block budget
     - run
   * - VDD
     - 0.113% (1.35 mV)
     - 0.113% (1.36 mV)
     - 1.5%
     - r29
   * - VSS
     - 0.123% (1.48 mV)
     - 0.123% (1.47 mV)
     - 1.5%
     - r29

Power is computed at the typical corner (1.20 V, 25 C) in the ``func`` mode,
from the activity of the testbench's workload run with ``clk`` at 7.352 ns and
``hclk`` at 10 ns. The workload sends two sources and noise on all 16 lanes
with 3% of the snapshots clipped, delays from 0 to 63, integrations of 8
passes and 8 products, and five results. The activity comes from a
simulation without cell delays, so glitch power is left out. The ``shift``
mode, the slow and fast corners and leakage at high temperature are not
computed, and the fabric side carries only the configuration and the result
reads of the workload.

.. list-table:: Power on the workload, typical corner (estimate)
   :header-rows: 1

   * - figure
     - A0
     - A1
     - run
   * - total
     - 65.3 mW
     - 65.4 mW
     - r29
   * - clock network
     - 12.1 mW
     - 12.1 mW
     - r29
   * - SRAMs
     - 13.3 mW
     - 13.3 mW
     - r29
   * - leakage
     - 0.01 mW
     - 0.01 mW
     - r29
   * - length of the workload run
     - 71.0 us
     - 71.0 us
     - r29

Spares
======

A0 carries 113 spare groups (run r29). Each holds one scan flip-flop
(sg13g2_sdfrbp_1) and one each of sg13g2_and2_1, sg13g2_or2_1,
sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1, sg13g2_mux2_1, sg13g2_xor2_1 and
sg13g2_a21oi_1, with a tie-low and a tie-high cell that hold every input. The
gates are ``dont_touch``, and each flip-flop is clocked by the tree of its
group's clock and stitched into a scan chain. A metal change cuts a tie and
connects a net. The 10 groups beyond the grid (numbers 103 to 112) stand at
the open sites with the least placed cell area over the dense units. The
numbers and places of the groups are those of the release 1.5 layout and
differ from those of earlier releases.

.. list-table:: Spare groups of A0 (run r29)
   :header-rows: 1

   * - where
     - groups
     - group numbers
     - flip-flop clock
   * - over the capture control
     - 8
     - 0 to 7
     - ``clk``
   * - over the control unit
     - 8
     - 8 to 15
     - ``clk``
   * - over the combiner
     - 8
     - 16 to 23
     - ``clk``
   * - over the AHB register file
     - 8
     - 24 to 31
     - ``hclk``
   * - grid of 157.6 um over the open core
     - 71
     - 32 to 102
     - ``clk``
   * - beyond the grid, over the capture control
     - 3
     - 103, 107, 111
     - ``clk``
   * - beyond the grid, over the control unit
     - 3
     - 104, 108, 112
     - ``clk``
   * - beyond the grid, over the combiner
     - 2
     - 105, 109
     - ``clk``
   * - beyond the grid, over the AHB register file
     - 2
     - 106, 110
     - ``hclk``

The spares take 16,812 um\ :sup:`2`, 2.16% of the routed cell area of
777,454 um\ :sup:`2` (run r29). ``make spare-share`` checks that share on the
routed layout against the limit of 2%.

The A0 layout of release 1.5 is laid out from the RTL in which STATUS.APPLY_BUSY
covers the resend after ``rst_n`` alone, with the same floorplan and 113
spare groups. It replaces the layouts of earlier releases, and with it the A0
views, the spare map and the change of A1, which the A1 change script made
again on the new A0 database. The change takes the spare flip-flops
``spare_88`` and ``spare_83`` on ``clk`` and ``spare_24`` and ``spare_25`` on
``hclk``, and the spare gates of the A1 change record
(``build/a1/pnr/eco_a1.csv``, handed over as ``cwe_spares_used.csv`` of A1),
all from groups of the grid and over the AHB register file. An A0 built from
an earlier release therefore cannot take the A1 of release 1.5. A0 keeps its
name, because no parts were made from an earlier A0.

.. list-table:: Spares used by A1 and left for a later change (run r29)
   :header-rows: 1

   * - kind
     - A0
     - A1 clip skip
     - A1 saturation flag
     - left after A1
   * - MUX2
     - 113
     - 1
     - 5
     - 107
   * - AND2
     - 113
     - 0
     - 5
     - 108
   * - NOR2
     - 113
     - 0
     - 4
     - 109
   * - OR2
     - 113
     - 0
     - 2
     - 111
   * - inverter
     - 113
     - 0
     - 1
     - 112
   * - NAND2, XOR2, AOI21
     - 113 each
     - 0
     - 0
     - 113 each
   * - scan flip-flop on ``clk``
     - 103
     - 0
     - 2
     - 101
   * - scan flip-flop on ``hclk``
     - 10
     - 0
     - 2
     - 8

A change may use at most 30 spare gates. Each spare is taken nearest to the
net that it joins, and a used spare flip-flop keeps its place in its chain.

Revision A1
===========

A1 changes what is seen at two places, and nothing else at the ports or in
the register map.

.. list-table:: Changes of A1
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - A0
     - A1
   * - ``snap_clip``
     - Counted in CLIP_COUNT only. A window takes the first K valid aligned
       snapshots (K = 1 at the built width, ``MAC_COUNT`` 2).
     - Also skips. A window takes the first K valid aligned snapshots in
       which no source was clipped, a clipped one is overwritten by the next
       frame and still counts in CLIP_COUNT, and slots that stay unfilled
       contribute zero.
   * - STATUS bit 6 (SAT), address 0x04
     - Reserved, reads 0, writes ignored.
     - Sticky. Set at the ``hclk`` edge at which DONE rises if a saturated
       output came between the previous result load (or ``rst_n``) and the
       load of that result, so it reads 1 from the first read in which DONE
       reads 1. A write of one clears it, unless it is set at the same edge.
       ``hresetn`` clears it, and a result still held after ``hresetn`` alone
       sets it again when DONE rises.

The timing of ``ahb_hrdata[6]`` changes in A1, because SAT is ORed into it
ahead of its output buffer. In A0 the worst ``hclk`` setup path runs from the
bus address register to ``ahb_hrdata[20]``. In A1 it runs from the spare
flip-flop ``spare_24_sdfrbp`` of the SAT logic through seven spare gates to
``ahb_hrdata[6]``, and it keeps 0.66 ns less slack (see `Sign-off
results`_).

The clip skip follows the clip timing of the Culion-CWE interface document,
section Snapshot input, in which A1 samples ``snap_clip`` in the same cycle as
``snap_valid``. The approval of that timing by the down-converter's owner is
not recorded, and it is open. A down-converter whose clip bit lags
``snap_valid`` by one cycle needs C1 (`Revision C1`_), and a clip bit with
any other timing makes A1 skip the wrong snapshots.

Sign-off results
================

The release run r29 gave SIGNOFF PASS for A0, A1 and B0, each at its own
limits. The timing figures are the worst over both modes, unless named, and
those of B0 are at its ``clk`` period of 6.25 ns.

.. list-table:: Sign-off figures (run r29)
   :header-rows: 1

   * - figure
     - A0
     - A1
     - B0
   * - setup slack, ``func``, slow corner
     - +0.723 ns
     - +0.170 ns
     - +0.161 ns
   * - worst ``hclk`` setup slack
     - +0.831 ns
     - +0.170 ns
     - +1.760 ns
   * - hold slack, slow and fast corners
     - +0.019 ns
     - +0.019 ns
     - +0.066 ns
   * - ``clk`` latency and clock skew, slow corner
     - 1.15 ns, 0.339 ns
     - 1.15 ns, 0.340 ns
     - 1.21 ns, 0.271 ns
   * - clock-pin slew, typical corner
     - 65 ps
     - 65 ps
     - 54 ps
   * - placed cells, cell area
     - 49,497, 777,454 um\ :sup:`2`
     - 49,497, 777,454 um\ :sup:`2`
     - 50,870, 790,639 um\ :sup:`2`
   * - wire, vias
     - 4.04 m, 391,739
     - 4.05 m, 392,183
     - 3.71 m, 390,822
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
     - 0 markers, clean
   * - latency at delay 0, output interval (testbench)
     - 14 cycles, 8 cycles
     - 14 cycles, 8 cycles
     - 14 cycles, 8 cycles
   * - layers below Metal1, cells added or moved
     -
     - as A0, none
     -

The open timer on the views reads the ``func`` setup slack at the slow corner
as 0.635 ns on A0 and 0.088 ns on A1 (run r29), 88 ps and 82 ps below
sign-off. The views' SPEF comes from the router's extraction, which reads
more capacitance than sign-off's extraction, as the Culion-CWE
specification, section Timing closure, describes. At the slow corner it
reads 766 pF of wire capacitance on A0 against sign-off's 753 pF (run
r29).

The equivalence checks compare the netlists with ``scan_en`` at 0 only, and
the shift is covered by the scan shift simulation. In A0, 215 of 19,388
compare points of the check against the RTL rest on 20,000 random cycles.
A1's layout is compared with its ECO netlist, whose equivalence with the A1
RTL the project's own checks prove, and 215 of 19,400 compare points of its
check against the A1 RTL rest on random cycles. In B0, 216 of 19,400 compare
points of the check against the RTL rest on random cycles (run r29).

Revision B0
===========

B0 is the 160 MHz speed grade of the block. It carries the A1 function in its
RTL, runs ``clk`` at 6.25 ns, and takes the place of A0 or A1 in the chip
floorplan without a change there. Its cells are synthesized, placed and
routed afresh, so every view of B0 is its own. ``make b0-views`` writes them
into ``build/views/b0`` with the file names and contents of `Views`_. B0 has
no list of used spares, because it uses none. As for A0, ``make b0-views``
times every mode and corner of these views in the open timer and holds the
worst slack within 20 ps of the flow's final figures of the B0 layout.

What changes
------------

.. list-table:: B0 against A0 and A1 at the chip
   :header-rows: 1
   :widths: 28 32 40

   * - item
     - A0 and A1
     - B0
   * - ``clk`` period in ``func``
     - 7.3529 ns (136 MHz)
     - 6.25 ns (160 MHz)
   * - timing models
     - ``cwe_<corner>.lib`` of ``build/views/a0`` and ``build/views/a1``
     - ``cwe_<corner>.lib`` of ``build/views/b0``
   * - ``func`` constraints of the views
     - ``cwe_func_<corner>.sdc`` with ``clk`` at 7.3529 ns
     - ``cwe_func_<corner>.sdc`` of ``build/views/b0`` with ``clk`` at
       6.25 ns, and the ``func`` scan ports of ``clk`` at 1.5625 ns
   * - bound on the crossings from ``hclk`` to ``clk`` and on ``rst_n``
     - 7.3529 ns
     - 6.25 ns
   * - clock arrival at the reference registers
     - as in `Port budgets`_
     - B0's own, given in the comment of each SDC of ``build/views/b0``
   * - power on the workload, typical corner (estimate)
     - 65.3 mW and 65.4 mW (run r29)
     - 78.58 mW (run r29)
   * - static IR drop from the feed points (estimate)
     - VDD 0.113%, VSS 0.123% in A0 (run r29)
     - VDD 0.1307%, VSS 0.1759% (run r29), against the block's 1.5%
   * - spare-cell map
     - ``cwe_spares.csv`` of A0, 113 groups
     - ``build/views/b0/cwe_spares.csv``, 114 groups (run r29), because the
       spares are placed afresh. The 12 groups beyond the grid stand 3 over
       each dense unit, and 11 groups have an ``hclk`` flip-flop.
   * - spare share of the routed cell area
     - 2.16% in A0 (run r29)
     - 2.15%, 16,961 of 790,639 um\ :sup:`2` (run r29)

The port budgets keep their values in nanoseconds, so the chip's share of
each ``clk`` port path is unchanged while the block's share shrinks with the
period. The timing models give these ``clk`` to ``out_valid`` delays:

.. list-table:: ``clk`` to ``out_valid`` in the B0 timing models (run r29)
   :header-rows: 1

   * - corner
     - delay
   * - fast_1p32V_m40C
     - 0.776 ns
   * - typ_1p20V_25C
     - 1.204 ns
   * - slow_1p08V_125C
     - 1.979 ns

When the chip times B0 flat from ``cwe.v`` and the SPEF, the lines of
`Crossings and resets at the chip`_ take the B0 period on the paths into
``clk``:

.. code-block:: tcl

   set_max_delay -ignore_clock_latency -from [get_clocks $clk] -to [get_clocks $hclk] 10.0
   set_max_delay -ignore_clock_latency -from [get_clocks $hclk] -to [get_clocks $clk] 6.25
   set_false_path -hold -from [get_clocks $clk] -to [get_clocks $hclk]
   set_false_path -hold -from [get_clocks $hclk] -to [get_clocks $clk]
   set_max_delay -ignore_clock_latency -through [get_pins $cwe/rst_n] 6.25
   set_false_path -hold -through [get_pins $cwe/rst_n]

The lines for the timing model and the bound of 10 ns from the result
register to ``ahb_hrdata`` stay as given there.

What stays
----------

.. list-table:: B0 as A0 and A1 at the chip
   :header-rows: 1
   :widths: 34 66

   * - item
     - in B0
   * - pins
     - The names, layers, positions and order of `Pins`_. ``make b0-dropin``
       compares the pins and outline of B0's LEF and the TopMetal1 straps of
       its routed layout with those of A0, and fails on any difference.
   * - outline
     - 2,147.52 x 1,073.52 um
   * - supply straps and feed points
     - The TopMetal1 straps of A0, so the chip's TopMetal2 straps and the feed
       points of `Power`_ hold unchanged.
   * - port budgets, drivers and loads
     - as in `Port budgets`_ in nanoseconds
   * - ``hclk``
     - 10 ns (100 MHz)
   * - resets
     - As in `Clocks and resets`_. Each reset lasts at least 40 ns with both
       clocks running, because 4 ``hclk`` cycles remain longer than 4 ``clk``
       cycles.
   * - scan
     - Eight chains, no chain mixing the clocks, the test sequence of
       `Scan`_ and the shift at 25 MHz (40 ns). The chain lengths and the
       positions of the spare flip-flops follow from B0's own placement, and
       capture patterns are made from B0's netlist.
   * - spare-cell map format
     - the columns of ``cwe_spares.csv`` in `Views`_
   * - registers
     - The register map and behaviour of A1, with SAT in STATUS bit 6 and the
       clip skip (Culion-CWE interface document).

Run r29 signed off B0 at the limits of B0, and `Sign-off results`_ gives its
figures beside those of A0 and A1.

Revision C0
===========

C0 is the cost-down part of the block. It carries the A1 function at A0's
clocks (``clk`` 7.3529 ns, ``hclk`` 10 ns) in a die 25% smaller, so it is not a
drop-in for A0, A1 or B0: the chip takes C0's own abstract, pin positions and
supply straps. ``make c0-views`` writes C0's views into ``build/views/c0`` with
the file names and contents of `Views`_ and holds the worst slack of every
mode and corner of them within 20 ps of the flow's final figures, as for A0.
C0 has no list of used spares, because it uses none.

What changes
------------

.. list-table:: C0 against A0 and A1 at the chip
   :header-rows: 1
   :widths: 26 32 42

   * - item
     - A0 and A1
     - C0
   * - outline
     - 2,147.52 x 1,073.52 um
     - 1,860.00 x 929.88 um (1,729,577 um\ :sup:`2`), origin at the
       south-west corner
   * - abstract
     - ``build/views/a0/cwe.lef``
     - ``build/views/c0/cwe.lef``
   * - signal pins
     - `Pins`_
     - The same names, layers, order and groups on the south edge, at the
       positions of the C0 pin table below. ``clk`` and the centre group sit
       at 58.5% of the die width, just east of the SRAM column.
   * - TopMetal1 straps
     - first VSS strap at x 34.26 um, first VDD strap at 72.06 um, 28 of each
     - first VSS strap at x 34.26 um, first VDD strap at 72.06 um, 24 of each,
       each net every 75.6 um, 2.2 um wide over the whole height
   * - feed points assumed by sign-off
     - 308 VDD and 280 VSS
     - 216 VDD (y = 50 um plus multiples of 100 um up to 850 um) and 216 VSS
       (multiples of 100 um from 100 um to 900 um), at the crossings with the
       chip's TopMetal2 straps as in `Power`_
   * - timing models and constraints
     - ``build/views/a0``, ``build/views/a1``
     - ``build/views/c0``, with C0's own clock arrivals in the comment of each
       SDC
   * - spare-cell map
     - ``cwe_spares.csv`` of A0, 113 groups (run r29)
     - ``build/views/c0/cwe_spares.csv``, 123 groups, eight of them with an
       ``hclk`` flip-flop, 2.38% of the routed cell area (run r29)

C0's timing models give these ``clk`` to ``out_valid`` delays:

.. list-table:: ``clk`` to ``out_valid`` in the C0 timing models (run r29)
   :header-rows: 1

   * - corner
     - delay
   * - fast_1p32V_m40C
     - 1.099 ns
   * - typ_1p20V_25C
     - 1.729 ns
   * - slow_1p08V_125C
     - 2.861 ns

What stays
----------

The port budgets, drivers and loads of `Port budgets`_, the lines of
`Crossings and resets at the chip`_ with A0's periods, the clocks and resets of
`Clocks and resets`_, the scan sequence of `Scan`_ with eight chains (chains 0
to 6 of 793 or 794 ``clk`` flip-flops, chain 7 of 272 ``hclk`` flip-flops, run
r29), the columns of the spare-cell map, the register map and behaviour of A1,
and the budget of 1.5% of static IR drop from the feed points to the cell
rails. The chip's TopMetal2 over C0 must keep the spacing of `Power`_ (TM2.bR).

Pins of C0
----------

.. include:: pins_c0.rst

Revision C1
===========

C1 is a metal-only respin of C0 for a down-converter that presents the clip
bit of a frame one cycle after ``snap_valid``. It is to C0 what A1 is to A0.
Metal1 to Metal5 and Via1 to Via4 change, and the cells, their placement, the
clock tree, the TopMetal1 straps, the outline and the pins stay as in C0. C1
samples ``snap_clip`` at the edge after the one that samples ``snap_valid``,
so it cannot take a clip bit that comes with ``snap_valid``, and C0 cannot
take one that lags it. ``make c1-views``, part of ``make views``, writes C1's
views into ``build/views/c1`` with the file names and contents of `Views`_,
and holds the worst slack of every mode and corner of them within 20 ps of
the flow's final figures, as for A0.

What changes
------------

At the chip only the clip timing at the down-converter interface changes, as
the clip-timing table of the Culion-CWE interface document, section Snapshot
input, gives it. The clip bit keeps its 3.3 ns input budget, to the edge that
samples it.

.. list-table:: C1 against C0 at the chip
   :header-rows: 1
   :widths: 26 32 42

   * - item
     - C0
     - C1
   * - ``snap_clip`` of a frame sampled at
     - the edge that samples ``snap_valid`` (E0)
     - the next edge (E1), ignored at E0 and after E1
   * - GDS, netlist, SPEF, timing models and constraints
     - ``build/views/c0``
     - ``build/views/c1``
   * - used spares
     - none
     - ``build/views/c1/cwe_spares_used.csv``, 19 spare gates and no
       flip-flop
   * - free spares, share of the routed cell area
     - 2.38%, 18,300 of 767,518 um\ :sup:`2` (run r29)
     - 2.36%, 18,104 of 767,518 um\ :sup:`2` (run r29)

What stays
----------

Everything else is that of C0. The abstract ``build/views/c1/cwe.lef`` is
byte-identical to ``build/views/c0/cwe.lef``, and C1's own checks compare the
two. The pins are those of `Pins of C0`_, and the outline, the TopMetal1
straps and the feed points are C0's, so a chip floorplan made for C0 takes C1
unchanged. The port budgets, drivers and loads, the lines of `Crossings and
resets at the chip`_ with A0's periods, the clocks and resets, the scan chains
of C0 with their lengths and order, the spare-cell map, the register map and
behaviour of A1 and the budget of 1.5% of static IR drop stay as for C0.

Spares used by C1
-----------------

The change takes 19 spare gates from eight of C0's 123 groups, against the
limit of 30, and no spare flip-flop. Each distance is measured from the spare
to the cell in the last column, a register or another spare of the change
that the gate connects to. No used spare lies more than 170 um from it.

.. list-table:: Spares used by C1 (run r29)
   :header-rows: 1
   :widths: 18 16 38 10 18

   * - instance
     - cell
     - role in the change (net)
     - distance (um)
     - measured to
   * - ``spare_32_mux2``
     - sg13g2_mux2_1
     - bypass multiplexer ahead of ``clip_a`` (``fallback_clip_a_next``)
     - 126
     - ``u_delay_line.clip_a``
   * - ``spare_39_mux2``
     - sg13g2_mux2_1
     - bypass multiplexer ahead of ``clip_b`` (``fallback_clip_b_next``)
     - 139
     - ``u_delay_line.clip_b``
   * - ``spare_40_mux2``
     - sg13g2_mux2_1
     - bypass multiplexer ahead of ``valid_a[0]`` (``fallback_valid_a_next``)
     - 140
     - ``u_delay_line.valid_a[0]``
   * - ``spare_33_mux2``
     - sg13g2_mux2_1
     - bypass multiplexer ahead of ``valid_b[0]`` (``fallback_valid_b_next``)
     - 133
     - ``u_delay_line.valid_b[0]``
   * - ``spare_81_a21oi``
     - sg13g2_a21oi_1
     - lane 0, ``delay[1:0]`` zero, with its AND inputs joined
       (``fallback_lane0_low_zero``)
     - 107
     - ``u_delay_line.delay[0]``
   * - ``spare_81_nor2``
     - sg13g2_nor2_1
     - lane 0, ``delay[3:2]`` zero (``fallback_lane0_mid_zero``)
     - 136
     - ``u_delay_line.delay[2]``
   * - ``spare_74_a21oi``
     - sg13g2_a21oi_1
     - lane 0, ``delay[5:4]`` zero, with its AND inputs joined
       (``fallback_lane0_high_zero``)
     - 59
     - ``u_delay_line.delay[4]``
   * - ``spare_81_and2``
     - sg13g2_and2_1
     - lane 0, ``delay[3:0]`` zero (``fallback_lane0_low4_zero``)
     - 41
     - ``spare_81_a21oi``
   * - ``spare_67_and2``
     - sg13g2_and2_1
     - lane 0, ``delay[5:4]`` zero and ``frame_tick[1]``
       (``fallback_lane0_high_tick``)
     - 158
     - ``spare_74_a21oi``
   * - ``spare_74_and2``
     - sg13g2_and2_1
     - lane 0, delay-0 term that selects the frame's flags
       (``fallback_take_a``)
     - 140
     - ``spare_67_and2``
   * - ``spare_60_inv``
     - sg13g2_inv_1
     - inverse of ``frame_tick[1]`` for the history write decode
       (``fallback_tick1_n``)
     - 58
     - ``u_snap_in.frame_tick[1]``
   * - ``spare_67_inv``
     - sg13g2_inv_1
     - second copy of ``frame_tick[1]`` (``fallback_tick1_copy``)
     - 128
     - ``spare_60_inv``
   * - ``spare_81_or2``
     - sg13g2_or2_1
     - lane 8, any of ``delay[49:48]`` (``fallback_lane8_low_any``)
     - 52
     - ``u_delay_line.delay[48]``
   * - ``spare_74_or2``
     - sg13g2_or2_1
     - lane 8, any of ``delay[51:50]`` (``fallback_lane8_mid_any``)
     - 97
     - ``u_delay_line.delay[51]``
   * - ``spare_67_or2``
     - sg13g2_or2_1
     - lane 8, any of ``delay[53:52]`` (``fallback_lane8_high_any``)
     - 161
     - ``u_delay_line.delay[52]``
   * - ``spare_74_nor2``
     - sg13g2_nor2_1
     - lane 8, ``delay[51:48]`` zero (``fallback_lane8_low4_zero``)
     - 131
     - ``spare_81_or2``
   * - ``spare_74_nand2``
     - sg13g2_nand2_1
     - lane 8, ``delay[51:48]`` zero and ``frame_tick[1]``, inverted
       (``fallback_lane8_low4_tick_n``)
     - 138
     - ``spare_67_inv``
   * - ``spare_67_a21oi``
     - sg13g2_a21oi_1
     - lane 8, delay-0 term that selects the frame's flags, with its AND
       inputs joined (``fallback_take_b``)
     - 129
     - ``spare_74_nand2``
   * - ``spare_39_and2``
     - sg13g2_and2_1
     - clip flag of the frame, ``frame_valid`` and ``frame_clip``
       (``fallback_clip_new``)
     - 125
     - ``spare_32_mux2``

The four multiplexers pass the lookup of their flip-flop while the lane's
delay is above 0, and the flag of the current frame at delay 0.

Sign-off of C1
--------------

The release run r29 signed off C0 and C1, each at the limits of C0. Timing is
the worst over both modes.

.. list-table:: Sign-off figures of C1 against C0
   :header-rows: 1

   * - figure
     - C0 (run r29)
     - C1 (run r29)
   * - setup slack, slow corner
     - +0.887 ns
     - +0.896 ns
   * - worst ``hclk`` setup slack
     - +1.903 ns
     - +1.903 ns
   * - hold slack, slow and fast corners
     - +0.047 ns
     - +0.047 ns
   * - ``clk`` latency and clock skew, slow corner
     - 1.11 ns, 0.240 ns
     - 1.11 ns, 0.240 ns
   * - clock-pin slew, typical corner
     - 64 ps
     - 64 ps
   * - placed cells, cell area
     - 47,883, 767,518 um\ :sup:`2`
     - 47,883, 767,518 um\ :sup:`2`
   * - wire, vias
     - 3.23 m, 373,909
     - 3.24 m, 374,162
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - static IR drop from the feed points (estimate)
     - VDD 0.179%, VSS 0.151%
     - VDD 0.180%, VSS 0.152%
   * - power on the workload, typical corner (estimate)
     - 64.39 mW
     - 64.42 mW
   * - ports, pins, outline, placement, base layers, clock tree, TopMetal1
     -
     - no change against C0

The sign-off proves C1's layout equal to C0's synthesized netlist with the
same change, and its check against the C1 RTL leaves 215 of 19,400 compare
points to 20,000 random cycles. The open timer on C1's views reads the
``func`` setup slack at the slow corner as 0.861 ns, against the flow's
0.861 ns (run r29). C1's timing models give the ``clk`` to ``out_valid``
delays of C0 within 4 ps:

.. list-table:: ``clk`` to ``out_valid`` in the C0 and C1 timing models
   :header-rows: 1

   * - corner
     - C0 (run r29)
     - C1 (run r29)
   * - fast_1p32V_m40C
     - 1.099 ns
     - 1.100 ns
   * - typ_1p20V_25C
     - 1.729 ns
     - 1.732 ns
   * - slow_1p08V_125C
     - 2.861 ns
     - 2.865 ns

Revision D0
===========

D0 is the low-power derivative of C0. It carries C0's function exactly, the
A1 function with ``snap_clip`` sampled with ``snap_valid`` (E0), at C0's
clocks, and drops into C0's place in the chip: the same outline of
1,860.00 x 929.88 um, the same pins at the same positions and on the same
layers, and the same TopMetal1 straps, so the feed points and the pin table
of `Revision C0`_ hold unchanged. Its cells are synthesized, placed and
routed afresh, so D0 is not metal-compatible with C0 or C1, and the late clip
bit of C1 is not carried into it. A down-converter whose clip bit comes with
``snap_valid`` can take C0 or D0, and one whose clip bit lags by a cycle
needs C1. ``make d0-views`` writes D0's views into ``build/views/d0`` with the
file names and contents of `Views`_, and holds the worst slack of every mode
and corner of them within 20 ps of the flow's final figures, as for A0. D0
has no list of used spares, because it uses none.

What changes
------------

D0 gates the clocks of the register banks that load in few cycles: the power
iteration's accumulators, weights and pipeline, the combiner's active
weights, the result transfer register, the configuration copies and the
transfer buffer, the delays in use, the valid and clip histories, the SRAM
read registers and the correlator's pipeline and write data. It has
164 clock gates (sg13g2_slgcp_1) against C0's 64. Every gate opens
while ``scan_en`` is high, so the scan sequence of `Scan`_ is unchanged.
Spare flip-flops, synchronizers and the SRAM clocks stay ungated.

.. list-table:: D0 against C0 at the chip
   :header-rows: 1
   :widths: 28 32 40

   * - item
     - C0
     - D0
   * - clock gates
     - 64 (capture, input register, combiner shadow)
     - 164, the 100 added ones on the banks listed above
   * - timing models and constraints
     - ``build/views/c0``
     - ``build/views/d0``, with D0's own clock arrivals in the comment of each
       SDC (``clk`` 1.27 ns early and 1.40 ns late at the slow corner, run
       r29)
   * - ``clk`` to ``out_valid`` in the timing models, fast, typical, slow
     - 1.099, 1.729, 2.861 ns (run r29)
     - 0.738, 1.141, 1.868 ns (run r29)
   * - spare-cell map
     - ``build/views/c0/cwe_spares.csv``, 123 groups, 2.38% of the routed
       cell area
     - ``build/views/d0/cwe_spares.csv``, 124 groups, 2.52% of the routed
       cell area (run r29)
   * - power on the workload, typical corner (estimate)
     - 64.39 mW (run r29)
     - 44.07 mW (run r29)
   * - static IR drop from the feed points (estimate)
     - VDD 0.179%, VSS 0.151% (run r29)
     - VDD 0.17%, VSS 0.13% (run r29), against the block's 1.5%
   * - sign-off level
     - ``cwe_c0``
     - ``cwe_d0``, C0's limits and a power goal of 51.7 mW

What stays
----------

.. list-table:: D0 as C0 at the chip
   :header-rows: 1
   :widths: 34 66

   * - item
     - in D0
   * - pins
     - The names, layers, positions and order of the C0 pin table.
       ``make d0-dropin`` compares the pins and outline of D0's LEF and the
       TopMetal1 straps of its routed layout with those of C0, and fails on
       any difference.
   * - outline
     - 1,860.00 x 929.88 um (1,729,577 um\ :sup:`2`)
   * - supply straps and feed points
     - The TopMetal1 straps of C0 and the 216 VDD and 216 VSS feed points of
       `Revision C0`_.
   * - port budgets, drivers and loads
     - as in `Port budgets`_, with A0's periods
   * - clocks and resets
     - As in `Clocks and resets`_. Each reset lasts at least 40 ns with both
       clocks running. The gated registers with a reset value are reset
       asynchronously as in C0, and their gates also open while the
       synchronized ``rst_n`` is low.
   * - scan
     - Eight chains, no chain mixing the clocks, the test sequence of `Scan`_
       and the shift at 25 MHz. The chain lengths follow from D0's own
       placement.
   * - registers
     - The register map and behaviour of A1 and C0 (Culion-CWE interface
       document).

In D0's timing models ``out_valid`` leaves 0.99 ns earlier than in C0's at
the slow corner. C0's placement puts the ``out_valid`` flip-flop about
1,190 um west of its pin, and it reaches the pin through a repair buffer of
0.81 ns at that corner, while D0's stands 61 um from its pin (run r29). The
outputs stay within the output budget of `Port budgets`_, which sign-off
holds.

Run r29, the release run of release 1.5, built D0 from a fresh clone and
signed it off at its limits: setup +0.701 ns at the slow corner, hold
+0.039 ns, DRC and LVS clean. The record of D0 is run r26, and that of its
layout of release 1.5 is run r28.
