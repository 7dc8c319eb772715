r11: every layout stage at sign-off's corners, a frozen outline
===============================================================

Until r08 the layout stages 4 to 8 timed with the technology LEF's wire values, stages 9 to 11 with the
open flow platform's correlation values, and stage 12 extracted at nominal capacitance while sign-off's
slow corner extracts at 1.12 times that. A setup margin of 0.7 ns at stage 12, chosen from trial
layouts, stood in for the difference. This run makes every stage from placement on time with the RC and
the libraries that sign-off uses, derives each repair margin from measured differences, and freezes the
outline at 280 rows. It took four layouts (A to D) from stage 1, each about 6 minutes on 8 threads, and
``signoff run --only slack,electrical`` on each.

.. image:: img/r11_routed.png

Outline
-------

The core is now a setting of 280 rows. The floorplan prints the placed utilization that the netlist
gives in it and stops outside 47.5% to 49.5%:

.. code-block:: text

   floorplan: core 280 rows, 2116.80 x 1058.40 um, 2240421 um2
   floorplan: placed utilization before repair 48.49%

A copy of the settings with 268 rows stopped, as it should:

.. code-block:: text

   Error: floorplan.tcl, 80 floorplan: placed utilization 52.93% leaves 47.5% to 49.5%

Parasitics
----------

Stage 12 and its final report extract each corner with a copy of the kit's rules whose capacitance is
scaled by 1.12 (slow) and 0.88 (fast), as sign-off scales its own extraction. The router's repair of the
routed layout extracts one corner for all scenes, so it now repairs setup and limits on the slow
extraction and hold on the fast one: on the routed layout of r08 the slow rules read fast-corner hold
40 ps better than the fast rules did (0.06 against 0.02 ns).

The estimated stages take layer values fitted to sign-off's slow-corner extraction of the r08 layout
(``make layer-rc``, 16,777 nets of 50 um or more, median error 12.7%, via resistance 19.7 ohm against
the LEF's 20). On the routed layout of r08, before its last repair, the worst ``clk`` setup slack read:

.. list-table::
   :header-rows: 1

   * - wires
     - old values
     - fitted values
   * - placement estimate
     - +0.62 ns (platform correlation)
     - +0.54 ns
   * - global-route estimate
     - +0.66 ns (platform correlation)
     - -0.01 ns (values per scene), +0.12 ns (slow values in every scene)
   * - extraction, slow rules
     - +0.46 ns
     - +0.46 ns

With values set for each scene, the global-route estimate put the launching register's clock 0.4 ns
later than the extraction did (1.67 against about 1.25 ns). The flow still sets values for each scene,
the fast scenes' capacitance scaled by 0.88 / 1.12, and the margins below were measured with them; the
late clock of that reading was not traced further.

Layouts A to D
--------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup, flow / sign-off (ns)
     - hold, flow / sign-off (ns)
     - worst ``clk`` setup path at sign-off
   * - A
     - parasitics as above, the kit's cell Liberty, margins 0.08 / 0.08 / 0 ns setup and 0.05 ns hold
       at stages 8 to 10, 0.32 / 0.02 ns at stage 12
     - 0.778 / 0.824
     - 0.057 / 0.061
     - CV2 read data through a buf_1 that the capacitance repair put on an 81 fF wire (0.46 ns), the
       read flip-flop lying far along the 784 um band from its pin
   * - B
     - A, each read flip-flop in a region of four pins in front of its own pin
     - 0.508 / 0.642
     - 0.042 / 0.045
     - ``snap_valid`` to ``u_delay_line.bank_addr[2]``, ending in a buf_1 on 202 fF at 1.28 ns of slew
       (1.00 ns)
   * - C
     - B, slew repaired to about 1.0 ns, margins of stages 8 to 10 from layout B
     - 0.688 / 0.842
     - 0.054 / 0.062
     - not read; the flow's 154 ps below sign-off were traced to the Liberty (below)
   * - D
     - C, the platform's cell Liberty in the layout stages and the views
     - 1.009 / 1.076
     - 0.022 / 0.023
     - ``u_power_iter.scaled_re[2]`` to ``row_product_re[23]``: 30 logic stages, no load above 56 fF, no
       slew above 0.24 ns

The worst path of r08 (``u_correlator.first_q`` to ``bank_din[248]``, drive-1 cells on 87 to 113 fF at
0.9 to 1.1 ns of slew) no longer leads once the estimates read the wire capacitance that sign-off
reads. The next two causes each took a flow change: the read flip-flops, and drive-1 cells whose slew
stayed below the repair's limit of 2.0 ns (20% below the Liberty's 2.507 ns) while they cost up to
1 ns. Layout D's worst path is logic depth in the power-iteration multipliers.

On layout C the router, given the same parasitics, read the worst setup path 0.1374 ns worse with the
kit's cell Liberty (revision 0.1.4) than with the platform's copy (revision 0.1.3) that sign-off reads:
0.6881 against 0.8255 ns, where sign-off gave 0.8423 ns. The layout stages and the views now read the
platform's copy; synthesis still maps with the kit's.

Margins
-------

``make estimate-errors`` reads the routed layout before stage 12 from the placement estimate, from the
global-route estimate and from each corner's extraction, and gives how much better each estimate reads
the endpoints near the worst extracted slack:

.. code-block:: text

   estimate_errors: setup placement worst 0.5021, 1647 endpoints, better by median -0.0821, 90% +0.0038, 95% +0.0224, most +0.7000
   estimate_errors: setup global    worst -0.0663, 1647 endpoints, better by median -0.4589, 90% +0.0342, 95% +0.0540, most +0.4055
   estimate_errors: hold  placement worst 0.0311, 3833 endpoints, better by median -0.0003, 90% +0.0096, 95% +0.0168, most +0.1159
   estimate_errors: hold  global    worst 0.0264, 3793 endpoints, better by median +0.0040, 90% +0.0158, 95% +0.0237, most +0.1279

These lines are from layout B and set the margins of layouts C and D: 0.03 ns setup at stages 8 and 9,
0.06 ns at stage 10, 0.03 ns hold at stages 9 and 10. Stage 12 keeps 0.32 ns of setup for one spare gate
of a later metal-only change (A1's clip skip mux2 with its wire, 0.318 ns, read on the r09 layout) and
0.02 ns of hold. On layout D the same reading gives 95th percentiles of +0.276 and +0.112 ns for setup
and +0.020 ns for both estimates for hold. The setup margins of the estimated stages do not bind, since
stage 12 repairs on the extraction and D ends with 1.01 ns of setup slack in the flow.

Flow against sign-off
---------------------

Layout D, the flow's ``final_slack.csv`` against ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - scene
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - ``func`` slow
     - 1.0094
     - 1.0758
     - 0.1351
     - 0.1410
   * - ``func`` fast
     - 2.6359
     - 2.6344
     - 0.0223
     - 0.0226
   * - ``shift`` slow
     - 27.1179
     - 27.2299
     - 0.1351
     - 0.1410
   * - ``shift`` fast
     - 28.7643
     - 28.8126
     - 0.0630
     - 0.0649

Two figures differ by more than 50 ps, both with the flow pessimistic. At ``func`` slow (66 ps) the cause
is the extraction: the router's timer given sign-off's own parasitics of layout D reads 1.0754 ns, within
0.4 ps of sign-off, so the router's extraction reads more capacitance on the long nets of the path. At
``shift`` slow (112 ps) the worst paths are the ``scan_out`` ports, whose output budgets count from a
reference register that the sign-off command's constraint procedures pick in each session. In a session
of the router with sign-off's parasitics and the slow corner alone, ``scan_out[1]`` still read 27.155 ns,
its required time 75 ps earlier than in sign-off's report. The router's older extraction engines
(``set_extraction_version``) read ``func`` slow at 1.0486 ns, within 27 ps; they were not taken, since
the choice would rest on this one comparison.

Not done
--------

- The layer values come from the r08 layout, not from the layout that they time; they were not fitted
  again on layout D.
- The ``shift`` residual's cause was narrowed to the reference register's required time, not to the
  reason why the two sessions pick different registers.
- The clk tap medians spread over 61 ps on layout D (43 ps in r08); the balance was not changed.
