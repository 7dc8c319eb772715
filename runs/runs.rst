Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (1.08 V, 125 C)
with 5% OCV and the clock uncertainties of the specification. Until the clock tree is built, clocks are
ideal and wires are estimated from placement. Overflow is the global router's, and DRC counts are the
router's checker or the kit's deck as noted in the record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk / hclk (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um\ :sup:`2`)
   * - `r01 <r01_trial_synthesis.rst>`_
     - f66ca9d
     - synthesis, MAC_COUNT 2, 4, 6
     - +0.14, +0.17, +0.14 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 584,852 / 656,231 / 725,438
   * - `r02 <r02_first_placement.rst>`_
     - eecfe94, MAC_COUNT 4
     - detailed placement, no repair
     - -1.36 / +0.89
     - not recorded
     - -0.70 (SRAM inputs)
     - congested (159 gcells)
     - not run
     - 743,454 with scan flip-flops
   * - `r03 <r03_placement_repair.rst>`_
     - d108c07, MAC_COUNT 2
     - repair after detailed placement
     - +0.96 / +1.93
     - 0
     - not judged (ideal clocks)
     - congested (211 gcells)
     - not run
     - 725,223 (after repair)
