r02: first placement on the designed floorplan
================================================

The first netlist (MAC_COUNT 4, 42,159 cells, 6,344 flip-flops) went through floorplan, scan swap, power
grid, global placement, spares, scan stitching and detailed placement with the scripts of commit
eecfe94, before any repair.

.. image:: img/r02_place_mac4.png

The floorplan script sized the core from the netlist with every flip-flop costed as its scan twin:

.. code-block:: text

   floorplan: cells with scan flip-flops      743454 um2
   floorplan: spares, 110 groups of 148.8      16366 um2
   floorplan: 8 SRAMs                      403913 um2
   floorplan: core 292 rows, 2207.52 x 1103.76 um, 2436572 um2
   floorplan: south band 219.2 um, north band 102.0 um
   floorplan: spine 638.2 um

Placed utilization was 47.84%, with 113 spare groups (2.21% of cell area) and seven clk chains of 883
and 884 flip-flops plus one hclk chain of 271.

The congestion of a global route after global placement was read by floorplan region
(``scripts/congestion_regions.py``), as the review findings R9 and R10 asked:

.. list-table::
   :header-rows: 1

   * - region
     - congested gcells, horizontal
     - vertical
     - worst usage
   * - spine mouth at the DL strips
     - 0
     - 2
     - 1.08
   * - spine mouth at the CV strips
     - 0
     - 1
     - 1.08
   * - south band, east window under DL2
     - 0
     - 2
     - 1.08
   * - over the CV strips
     - 50
     - 35
     - 2.00
   * - north band
     - 33
     - 2
     - 1.16

The spine mouths and the east window under DL2 are nearly free, so the moves of R9 (register file in the
spine) and R10 (taller south band) hold. The hot spot is over the spine-side ends of CV0 and CV1, where
nets from the correlator in the middle band reach CV1's north-facing pins.

Timing with ideal clocks and no repair:

.. code-block:: text

   worst setup clk   -1.361 ns  u_capture enable, nand4 with fanout 17, unbuffered
   worst setup hclk  +0.885 ns  ahb_hrdata[7]
   worst hold clk    -0.70 ns   CV1 A_DIN, the SRAM input hold
   worst recovery   -55.66 ns   reset net with 1,105 loads, unbuffered

The misses are all unbuffered nets, which the repair stage of r03 addresses. The grid generator refused
Metal5 straps over the whole core (it cannot stack the Metal1 rails up to TopMetal1 through them), so
Metal5 carries straps only over the SRAMs and the rails climb straight to the TopMetal1 straps. The
static drop of that grid is not measured yet.
