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
A0 and differs in Metal1 to Metal5 and their vias only. The ports and
registers are specified in the Culion-CWE interface document, and the
behaviour behind them in the Culion-CWE specification.

Every measured figure below is given in a table with the run that made it.
Run r08 is the sign-off of A0 and run r09 the sign-off of A1.

Views
=====

``make views`` writes the views of each revision into the views folder of
that revision. Both revisions have the files below, and A1 has the list of
the spares that it uses besides.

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
     - parasitics of the routed layout, for the same corners
   * - ``cwe_func.sdc``, ``cwe_shift.sdc``
     - the block's constraints of each mode in one file
   * - ``cwe_spares.csv``
     - spare-cell map (group, instance, cell, placement origin in um, clock
       net of a spare flip-flop)
   * - ``cwe_spares_used.csv``
     - the spares that A1 uses, with the change, the clock and the distance
       in um from the net that each one joins (A1 only)

.. list-table:: Origin of the views
   :header-rows: 1

   * - revision
     - layout
     - run
   * - A0
     - the routed layout of the A0 sign-off
     - r08
   * - A1
     - the metal-only change of the A0 routed layout
     - r09

The timing models are written from an SDC that holds the port budgets of the
``func`` mode but no driving cell, clock uncertainty or on-chip variation,
because the chip applies its own margins to the model's arcs. Each corner is
written in a session of its own. The models hold no ``shift`` mode, so
``scan_en`` and ``test_mode`` have no arcs, and the shift is timed at the chip
on the netlist and SPEF with ``cwe_shift.sdc``. The SRAM's fast view is
characterized at -55 C, against -40 C for the cells of the fast corner.

The kit's extraction rules hold one nominal model, so the three SPEF files
carry the same wires and the corners differ in their cells alone. Sign-off
takes the slow corner's wires at 1.12 times and the fast corner's at 0.88 times
the nominal capacitance.

The SDC files read the sign-off command's procedures (``source
/opt/signoff/sdc.tcl``) to place the port budgets at the mean clock arrival
of the block's registers. A chip team without that command replaces those
lines as given in `Port budgets`_.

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
TopMetal2 only. The table is the same for A0 and A1.

.. include:: pins.rst

Port budgets
============

The block is signed off with the port budgets below, counted from the mean
clock arrival at the block's registers. The chip's part of every port path
must fit in the budget. Every input is driven as from sg13g2_buf_4, and every
output carries 20 fF. A stronger driver or a smaller load is allowed, and a
weaker driver or a larger load leaves the block's timing unchecked.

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

The mean clock arrival moves with the corner. It is the same in both modes.

.. list-table:: Mean clock arrival at the block's registers (ns)
   :header-rows: 1

   * - clock
     - corner
     - A0
     - A1
     - run
   * - ``clk``
     - slow_1p08V_125C
     - 1.211
     - 1.211
     - r08, r09
   * - ``clk``
     - typ_1p20V_25C
     - 0.774
     - 0.774
     - r08, r09
   * - ``clk``
     - fast_1p32V_m40C
     - 0.524
     - 0.524
     - r08, r09
   * - ``hclk``
     - slow_1p08V_125C
     - 0.871
     - 0.872
     - r08, r09
   * - ``hclk``
     - typ_1p20V_25C
     - 0.567
     - 0.567
     - r08, r09
   * - ``hclk``
     - fast_1p32V_m40C
     - 0.397
     - 0.398
     - r08, r09

Without the sign-off command, the lines of ``cwe_func.sdc`` from ``source
/opt/signoff/sdc.tcl`` to the two ``at_mean_arrival`` lines are replaced by
the arrivals of the corner that is timed, and every ``{*}$sample_edge`` and
``{*}$fabric_edge`` delay is written against the ideal clock edge with the
arrival added. An input delay adds the arrival and an output delay subtracts
it. For the ``func`` mode at the slow corner:

.. code-block:: tcl

   set_propagated_clock [all_clocks]
   set clk_arrival 1.211
   set hclk_arrival 0.871

   set snapshot_inputs [get_ports {snap_data[*] snap_valid snap_clip}]
   set_input_delay -clock clk -max [expr {$clk_arrival + 3.3}] $snapshot_inputs
   set_input_delay -clock clk -min $clk_arrival $snapshot_inputs

   set combined_outputs [get_ports {out_valid out_i[*] out_q[*]}]
   set_output_delay -clock clk -max [expr {3.7 - $clk_arrival}] $combined_outputs
   set_output_delay -clock clk -min [expr {-$clk_arrival}] $combined_outputs

   set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
   set_input_delay -clock hclk -max [expr {$hclk_arrival + 4.5}] $fabric_inputs
   set_input_delay -clock hclk -min $hclk_arrival $fabric_inputs

   set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
   set_output_delay -clock hclk -max [expr {4.5 - $hclk_arrival}] $fabric_outputs
   set_output_delay -clock hclk -min [expr {-$hclk_arrival}] $fabric_outputs

The scan ports follow the same pattern with the budgets of the table. The
driving cell and the loads are those of the block's own lines:

.. code-block:: tcl

   set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
   set_load 0.010 [all_outputs]
   set_load 0.020 [get_ports {out_valid out_i[*] out_q[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]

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
own crossings are timed as chip paths, and the chip applies the bounds of
``cwe_func.sdc`` to them:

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

The SRAM inputs need up to 1.22 ns of hold at the slow corner. Every SRAM pin
is reached only from registers inside the block, which carry their own hold
repair, so no port has an SRAM hold requirement.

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
     - 790
     - 18
     - 0, 1, 138, 139, 335, 354, 387, 395, 455, 459, 465, 520, 532, 546,
       668, 687, 787, 788
     - r08
   * - 1
     - ``clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 790
     - 10
     - 5, 7, 165, 168, 320, 331, 536, 543, 744, 750
     - r08
   * - 2
     - ``clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 790
     - 12
     - 35, 52, 124, 262, 281, 441, 456, 542, 551, 591, 766, 768
     - r08
   * - 3
     - ``clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - 790
     - 17
     - 16, 20, 61, 62, 105, 123, 264, 277, 280, 363, 370, 388, 468, 469,
       537, 722, 750
     - r08
   * - 4
     - ``clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - 790
     - 10
     - 5, 157, 337, 376, 541, 578, 585, 692, 701, 755
     - r08
   * - 5
     - ``clk``
     - ``scan_in[5]``, ``scan_out[5]``
     - 790
     - 10
     - 0, 1, 172, 198, 377, 392, 569, 594, 735, 749 (A1 uses 749)
     - r08, r09
   * - 6
     - ``clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 790
     - 18
     - 0, 1, 86, 89, 106, 111, 124, 129, 133, 144, 148, 151, 237, 241, 448,
       453, 717, 736 (A1 uses 717)
     - r08, r09
   * - 7
     - ``hclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 270
     - 8
     - 59, 68, 132, 139, 146, 172, 178, 188 (A1 uses 132 and 188)
     - r08, r09

The test sequence is:

#. Hold ``rst_n`` and ``hresetn`` high and set ``test_mode`` high. It stays
   high, and static, for the whole test.
#. Set ``scan_en`` high and shift with ``clk`` and ``hclk`` at 25 MHz
   (40 ns). A full shift of the longest chain takes 790 cycles, 31.6 us
   (run r08).
#. Set ``scan_en`` low for the capture cycles, then high again to shift out.

``test_mode`` bypasses the reset synchronizer, so ``rst_n`` reaches the
sample domain's flip-flops directly, and holds every SRAM disabled. The SRAMs
are therefore not tested by scan, and their BIST inputs are tied inside the
block. ``scan_en`` drives the scan enable of every flip-flop and the test
enable of every clock gate, so every gated clock runs during the shift.

The signed-off modes are ``func`` and ``shift``. The capture cycles, with
``test_mode`` high and ``scan_en`` low, are not a signed-off mode and their
timing is not checked. The shift through all eight chains of the routed
netlist was simulated for both revisions (runs r08 and r09). The logic of A1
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
     - 0.112% (1.35 mV)
     - 0.113% (1.35 mV)
     - 1.5%
     - r08, r09
   * - VSS
     - 0.099% (1.19 mV)
     - 0.099% (1.19 mV)
     - 1.5%
     - r08, r09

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
     - 64.6 mW
     - 64.8 mW
     - r08, r09
   * - clock network
     - 11.6 mW
     - 11.6 mW
     - r08, r09
   * - SRAMs
     - 13.3 mW
     - 13.3 mW
     - r08, r09
   * - leakage
     - 0.01 mW
     - 0.01 mW
     - r08, r09
   * - length of the workload run
     - 71.0 us
     - 71.0 us
     - r08, r09

Spares
======

A0 carries 103 spare groups. Each holds one scan flip-flop
(sg13g2_sdfrbp_1) and one each of sg13g2_and2_1, sg13g2_or2_1,
sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1, sg13g2_mux2_1, sg13g2_xor2_1 and
sg13g2_a21oi_1, with a tie-low and a tie-high cell that hold every input. The
gates are ``dont_touch``, and each flip-flop is clocked by the tree of its
group's clock and stitched into a scan chain. A metal change cuts a tie and
connects a net. Group numbers 0 to 31 are the dense groups and 32 to 102 the
grid, in the order of the table.

.. list-table:: Spare groups of A0
   :header-rows: 1

   * - where
     - groups
     - flip-flop clock
     - run
   * - over the capture control
     - 8
     - ``clk``
     - r08
   * - over the integration control
     - 8
     - ``clk``
     - r08
   * - over the combiner
     - 8
     - ``clk``
     - r08
   * - over the AHB register file
     - 8
     - ``hclk``
     - r08
   * - grid of 157.6 um over the open core
     - 71
     - ``clk``
     - r08
   * - spare area, share of the cell area
     - 15,324 um\ :sup:`2`, 2.24%
     -
     - r08

.. list-table:: Spares used by A1 and left for a later change
   :header-rows: 1

   * - kind
     - A0
     - A1 clip skip
     - A1 saturation flag
     - left after A1
     - run
   * - MUX2
     - 103
     - 1
     - 5
     - 97
     - r09
   * - AND2
     - 103
     - 0
     - 5
     - 98
     - r09
   * - NOR2
     - 103
     - 0
     - 4
     - 99
     - r09
   * - OR2
     - 103
     - 0
     - 2
     - 101
     - r09
   * - inverter
     - 103
     - 0
     - 1
     - 102
     - r09
   * - NAND2, XOR2, AOI21
     - 103 each
     - 0
     - 0
     - 103 each
     - r09
   * - scan flip-flop on ``clk``
     - 95
     - 0
     - 2
     - 93
     - r09
   * - scan flip-flop on ``hclk``
     - 8
     - 0
     - 2
     - 6
     - r09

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
     - Sticky. Set at the ``hclk`` edge at which DONE rises if that result's
       integration saw a saturated output, so it reads 1 from the first read
       in which DONE reads 1. A write of one clears it, unless it is set at
       the same edge. ``hresetn`` clears it, and a result still held after
       ``hresetn`` alone sets it again when DONE rises.

The timing of ``ahb_hrdata[6]`` changes in A1, because SAT is ORed into it
ahead of its output buffer. The worst ``hclk`` setup path runs from the bus
address register to ``ahb_hrdata[15]`` (see `Sign-off results`_).

The clip skip follows the flag timing of the Culion-CWE interface document,
section Snapshot input, in which ``snap_clip`` is sampled in the same cycle as
``snap_valid``. The approval of that timing by the down-converter's owner is
not recorded, and it is open. A down-converter whose clip flag has other
timing makes A1 skip the wrong snapshots.

Sign-off results
================

Both revisions passed the sign-off at the same limits. The timing figures are
the worst over both modes, unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - run
   * - setup slack, ``func``, slow corner
     - +0.609 ns
     - +0.609 ns
     - r08, r09
   * - worst ``hclk`` setup slack
     - +1.055 ns
     - +0.979 ns
     - r09
   * - hold slack, slow and fast corners
     - +0.092 ns
     - +0.092 ns
     - r08, r09
   * - ``clk`` latency and clock skew, slow corner
     - 1.21 ns, 0.293 ns
     - 1.21 ns, 0.293 ns
     - r08, r09
   * - clock-pin slew, typical corner
     - 60 ps
     - 60 ps
     - r08, r09
   * - placed cells, cell area
     - 48,009, 764,828 um\ :sup:`2`
     - 48,009, 764,828 um\ :sup:`2`
     - r08, r09
   * - wire, vias
     - 3.75 m, 386,491
     - 3.76 m, 386,748
     - r08, r09
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
     - r08, r09
   * - latency at delay 0, output interval (testbench)
     - 14 cycles, 8 cycles
     - 14 cycles, 8 cycles
     - r08, r09
   * - layers below Metal1, cells added or moved
     -
     - as A0, none
     - r09

The equivalence checks compare the netlists with ``scan_en`` at 0 only, and
the shift is covered by the scan shift simulation. In A0, 231 of 19,391
compare points of the check against the RTL rest on 20,000 random cycles.
A1's layout is compared with its ECO netlist, which is proven equivalent to
the A1 RTL, and 234 of 19,406 compare points of its check against the A1 RTL
rest on random cycles.
