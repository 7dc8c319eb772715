r03: placement at MAC_COUNT 2 and repair with ideal clocks
============================================================

After r01 set MAC_COUNT to 2, the flow was run again (commit b515711) and a repair stage was added after
detailed placement (commit d108c07): port buffers, then slew, capacitance and fanout repair, then setup
repair with ideal clocks.

.. image:: img/r03_place_mac2.png

.. code-block:: text

   floorplan: cells with scan flip-flops      667817 um2
   floorplan: spares, 99 groups of 148.8      14729 um2
   floorplan: core 280 rows, 2116.80 x 1058.40 um, 2240421 um2
   floorplan: south band 211.7 um, north band 98.2 um
   floorplan: spine 547.5 um
   check_floorplan: utilization 48.58% (cells 684415 um2, SRAMs 403913 um2)
   check_floorplan: spares 15176 um2, 2.22% of cell area

The repair found 309 slew, 2,283 fanout and 126 capacitance violations and inserted 3,397 buffers in
1,972 nets. The tie cells of the SRAMs' unused BIST and mask pins took 2,228 more buffers, because one tie
cell drives many pins across a strip.

.. list-table::
   :header-rows: 1

   * - figure
     - after detailed placement
     - after repair
   * - worst setup, clk
     - -1.009 ns (u_power_iter weights, inverter chains on a select)
     - +0.963 ns (CV3 read data into its read flip-flop)
   * - worst setup, hclk
     - +0.268 ns (ahb_hrdata[7])
     - +1.925 ns
   * - worst slack, all groups
     - -57.51 ns (reset recovery)
     - +0.96 ns
   * - TNS
     - -55,460 ns
     - 0
   * - cell area
     - 684,415 um\ :sup:`2`
     - 725,223 um\ :sup:`2`

Placed timing is therefore within the 5% of the period that the trial-netlist stage asked for, with no RTL
change. The worst path left is the SRAM access itself (5.52 ns from A_CLK), as the plan expected.

The global route at placement still reports congestion over the CV strips (140 gcells) and in the north
band (24), from the same cause as in r02, and the nets of reset, scan_en and clk were not yet buffered
then. Hold is not judged with ideal clocks. The clock tree, routing and the GDS follow in later runs.
