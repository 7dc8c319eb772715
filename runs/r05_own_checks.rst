r05: the project's own checks, each seen to fail
=================================================

Every check that the project writes was run once on a clean input and once on an input broken on
purpose. The broken inputs were made in the build folder and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - clean input
     - broken input
     - result on the broken input
   * - ``scripts/check_floorplan.py`` (``make check-floorplan``)
     - placed DEF of r03: PASS, utilization 48.58%, spares 2.22%, chains 789 and 790 (x6) and 270
     - the placed DEF with pin ``snap_data[5]`` moved to the north edge, and a DEF path that does not
       exist
     - ``MISS pin snap_data[5] is not on the south edge``, exit 1; the missing DEF exits 2
   * - spare spread in ``scripts/check_floorplan.py``
     - placed DEF of r03: every open tile of a 6 x 3 grid holds a spare group
     - the placed DEF with the two spare flip-flops of the south-west tile moved 1,500 um east
     - ``MISS no spare group in the open tile at (15, 8) to (368, 360) um``, exit 1
   * - layout gate of CI (``make ci-flow``)
     - placed DEF of r03 in both modes: no fault
     - a constraint naming a port that does not exist, an output with its delay removed, a rotated and
       overlapping SRAM, one cell's VDD pin disconnected, an unstitched design
     - each reported as a fault, exit non-zero (5,938 unconstrained scan inputs in the last case)
   * - equivalence of the placed netlist (``make equiv``)
     - synthesized netlist and placed, stitched netlist: proved equal to the RTL
     - a netlist with one gate changed
     - not equivalent, exit non-zero
   * - ``make xprop``
     - RTL and synthesized netlist: no control output unknown after reset, 256 outputs each
     - a netlist copy with the D pin of the ``out_valid`` flip-flop on an undriven wire
     - 3,577 errors ``out_valid x``, exit 2
   * - ``make scan-shift``
     - placed and routed netlists: all eight chains shift at exactly their length, 160 of 160 bits
     - a netlist copy in which chain 3 skips one flip-flop, and a missing chain list
     - chain 3 matched 81 of 160 bits, exit 2; the missing list stops make
   * - feed points of sign-off (``make power-sources``)
     - ``scripts/power_sources.py`` on the routed DEF of r06 gives exactly the 308 VDD and 280 VSS points
       of ``signoff/cwe.toml``
     - the same script with a chip strap pitch of 90 um, and a DEF path that does not exist
     - the compared blocks differ, exit 1; the missing DEF exits 1 with ``cannot read``

The four-state check also found a fault in the flow. On the first routed netlist ``scan_out`` read
``x0xx00xx`` during reset and for about 12 cycles after it, because several chains ended on data
flip-flops without a reset. The stitcher now ends every chain on a flip-flop with a reset (commit
d15562a), and the chains of the next layout end on ``u_delay_line``, ``u_ctrl``, ``u_combiner`` and
``u_ahb_regs`` control registers.
