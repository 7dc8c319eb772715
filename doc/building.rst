==========================
Culion-CWE build reference
==========================

The block is built by make from its own checkout. ``make layout`` builds A0
through the GDS, its last stage repairing on each corner's extraction, and
``make a1-layout`` changes A0's routed database into A1 with spares.

Views
=====

``make views`` writes the hand-off views of the six revisions into
``build/views/a0``, ``a1``, ``b0``, ``c0``, ``c1`` and ``d0``: GDS, LEF, netlist,
spare-cell map, Liberty and SPEF for each corner, and an SDC for each mode and
corner with every port budget resolved to numbers, with the list of used
spares for A1 and C1. It then reads each SDC in the open timer with the views
alone and holds its worst slack to the flow's.

Revision B0
===========

``make b0-layout`` builds B0 through the GDS with its own constraints
(``constraints/b0/``) and settings (``flow/settings_b0.tcl``), and ``make
b0-views`` writes its views alone. Every B0 target runs a make with the B0
design description, so the A0 and A1 stages are never touched by it, and a
make given ``B0_BUILD`` without every B0 setting stops before it writes
anything.

Revision C0
===========

C0 is described once in ``c0/revision.mk``, which a make given
``REVISION=c0`` reads before its defaults, so the stages and the targets read
the same settings and C0 writes under ``build/c0``. ``make c0-NAME`` runs the
target ``NAME`` in such a make: ``make c0-layout``, ``make c0-views``, ``make
c0-check-floorplan``, ``make c0-path-classes``, ``make c0-spare-reach`` and so
on. C0 reads A0's mode constraints and its own layout settings
(``flow/settings_c0.tcl``). ``make c0-trials`` rebuilds the three floorplan
trials of run r20 through global route and prints the cause of each stop, and
``make c0-pin-table`` writes the pin table of C0's integration notes.

Revision C1
===========

C1 is described in ``c1/revision.mk`` in the same way, with no layout stages
of its own before the routed layout. ``make c1-layout`` builds C0's layout and
then runs C1's change stage on it, and ``make c1-eco-netlist``, ``make
c1-equiv``, ``make c1-views``, ``make c1-eco-paths``, ``make c1-spare-hops``,
``make c1-bench``, ``make c1-bench-netlists`` and ``make c1-clip-timing-swap``
build and check the rest.

The clip-timing swap counts a failed run as the expected one only when the
first result that the testbench finds wrong has a CLIP_COUNT error and every
error in the log is a CLIP_COUNT error or one that the other snapshots taken
bring with them: the weights, SCALE, STATUS.EMPTY and the model's check of
the outputs. ``make c1-clip-timing-swap-bad`` applies that judgement to copies
of the logs of the two runs that must fail. Each copy must count as it is,
and must not count with an error of another kind ahead of its first
CLIP_COUNT error, without its CLIP_COUNT errors, or with a weight error of
another result ahead of every other error.

``make c1-eco-stop-fanout-bad`` and ``make c1-eco-stop-moved-bad`` run the
change stage on C0's database in folders of their own under ``build/c1``,
with fanout limits of 5 and 6 and with one cell moved by a site. Each run
must stop with exit 1 and the message of its own stop, ahead of the router.

Revision D0
===========

D0 is described in ``d0/revision.mk`` in the same way as C0. Its sources are
C0's with ``d0/cwe_d0.patch``, which ``make d0-rtl`` applies to a copy under
``build/d0/src``, and it reads C0's layout settings and then its own
(``flow/settings_d0.tcl``). ``make d0-layout`` builds D0 through the GDS, with
the clock gates placed at the centroid of their flip-flops before legalizing
and the sizing-recovery stage (``flow/recover_power.tcl``) after the repair
of the routed layout, and ``make d0-views`` writes its views. ``make
d0-dropin`` compares D0's pins, outline and die area in its LEF and its
TopMetal1 straps in its routed DEF with C0's, and fails on any difference.

The power and clock reports read the files of a sign-off run. ``make
d0-power-table`` groups the instance table of the power check by cell class
and register bank (``scripts/power_table.py``), ``make d0-clock-tree-power``
sums it by level of the clock trees, ``make d0-gate-shares`` gives the share
of clock edges that each bank of gates passes on the power run's activity,
and ``make d0-gate-report`` gives each gate's distance from its flip-flops and
the worst paths into the gate enables and the covariance banks. The same
targets run for C0 with the ``c0-`` prefix. ``make power-table-bad``, ``make
clock-tree-power-bad`` and ``make gate-shares-bad`` run the scripts on a bad
copy of their input, on which each must fail.

Correlator width
================

``MAC_COUNT`` sets the number of complex multiply-accumulators (2, 4 or 6).
The trial synthesis of run r01 set the default to 2, the width nearest the
32,000-cell estimate. ``make bench-widths`` runs the testbench at 4 and 6.

Continuous integration
======================

``make ci`` is the test command. For A0 it runs the sign-off command's lock,
design, bench, coverage and mutation checks, for A1 the same on the A1 RTL,
and for B0, C1 and D0 the lock, design and bench checks (B0's sources are
A1's, and the step stops if they ever differ; C1's are C0's with the C1
patch, its bench and model with the C1 bench patch; D0's are C0's with the
D0 patch). For A0 and B0 it runs the flow
through placement with its constraint, macro and supply gate, the equivalence
check of the placed netlist against the RTL, the early sign-off of the placed
design, the floorplan and scan check and the bench cases of the B0 review on
the RTL and the synthesized and placed netlists; for C0 the flow through
placement with the same gate, the equivalence check, the early sign-off and
the floorplan check with C0's band, the floorplan check on copies of the
placed design with a pin off the south edge, two pins out of order and a die
that is not 2:1, and the spare-reach check with a reach of 1 um, each of which
must fail; for D0 the flow through placement with the same gate, the
equivalence check, the early sign-off and the floorplan check with D0's band;
and the drop-in check and the bench cases on their failing inputs. The B0
steps after B0's placement take it as made, and each make reads its design
description once.
C0 reads B0's RTL, so its sign-off bench, coverage and mutation checks are
B0's. The layouts of A1 and C1 are changes of routed databases, which CI does
not build. Each step prints its time.

Sign-off
========

``make signoff`` rebuilds every result of the six revisions, A0, A1 and B0
in one make beside C0, C1 and D0 in another, runs the sign-off command for
``cwe``, ``cwe_a1``, ``cwe_b0``, ``cwe_c0``, ``cwe_c1`` and ``cwe_d0``,
``SIGNOFF_JOBS`` (4) at once and each further one when one ends, logs the
machine's peak memory, and then runs the
project's own checks of each: the floorplan and scan check, the spare share of
the routed layout (``make spare-share``, and once on a copy with a fifth of
the groups taken out, which must fail), the four-state check that no control
output is unknown after reset (``make xprop``), the shift through every scan
chain of the routed netlist (``make scan-shift``), the SRAM clocks against
their read flip-flops (``make check-sram-clocks``), the sign-off feed points
against the routed straps (``make power-sources``), the testbench at the other
correlator widths (``make bench-widths``), for A1 the equivalence of the ECO
netlist with the A1 RTL (``make a1-equiv``) and its crossing entry against the
spare flip-flops that it takes (``make a1-crossing-spares``), for B0 the
drop-in check against A0 (``make b0-dropin``) and the bench cases on the RTL
and the synthesized and routed netlists (``make b0-bench-cases-routed``), for
C0 the floorplan check on its bad copies, the equivalence of the routed
netlist with the RTL (``make c0-equiv-routed``) and the spare reach of the
fallbacks (``make c0-spare-reach``), and for C1 the equivalence of its ECO and
routed netlists with the C1 RTL, the slack of the paths through its used
spares, their reach from its routed timing and once on lost slack, every bench
run on its ECO and routed netlists, the clip-timing swap, its bad cases and
the change stops on bad inputs, and the comparison of its abstract with C0's,
and for D0 C0's own checks on D0's layout (with the spare share on a copy
without two fifths of the groups, since D0's share holds 2% without one
fifth), the equivalence of the routed netlist with the D0 RTL and the drop-in
check against C0. Every revision's own checks also run the bench case
``apply_busy_reset`` on its RTL and routed netlist (``make
apply-busy-case-netlists``). It fails if any of them fails. Where the peak memory that a
run logs comes within 2 GB of the machine's, ``SIGNOFF_JOBS=3`` runs fewer
at once. ``make a1-signoff``
runs the A1 part alone.

Checks outside sign-off
=======================

These targets run outside ``make signoff``:

- ``make c0-fallback-proofs`` proves C0's two metal fallbacks of the clip skip
  on its synthesized netlist.
- ``make c0-trials`` rebuilds the floorplan trials of run r20.
- ``make mutant-methods`` runs the unit miters of the surviving mutants (runs
  r13 and r19), and ``make mutant-methods-bad`` the same miters on mutants
  that their units show.
- ``make mutant-proofs`` runs their equivalence proofs (run r10).
- ``make b0-path-classes`` and ``make c0-path-classes`` give the setup slack of
  B0 and C0 by path class.
- ``make estimate-errors`` compares the estimated stages with the extraction
  of the routed layout.
- ``make layer-rc`` fits the estimated stages' layer values to a sign-off
  extraction.
- ``make d0-unit-proofs`` compares each changed unit of D0 with C0's on
  formal miters, and ``make d0-unit-proofs-bad`` sees it find a difference in
  a copy of D0 with one enable changed.
- ``make d0-bench-cases`` runs the D0 bench case ``carry16``
  (``tests/cases/d0_bench.patch``) on D0's RTL and the netlists that
  ``D0_BENCH_CASES_NETLISTS`` names; D0's own checks run it on the
  synthesized and routed netlists. ``make d0-bench-cases-mutant``, which CI
  runs, requires it to fail on a copy of D0's RTL with the sign-off survivor
  that it was written for, and to pass on D0's and C0's RTL.
- ``make apply-busy-case`` runs the bench case ``apply_busy_reset``
  (``tests/cases/apply_busy_bench.patch``), which reads STATUS in every
  ``hclk`` cycle across ``rst_n`` alone, on the RTL of all six revisions.
  ``make apply-busy-case-bad`` requires its idle part and its transfer part
  each to fail on a copy of A0's RTL in which APPLY_BUSY leaves out the
  pending resend. CI runs both, and ``make apply-busy-case-netlists
  APPLY_BUSY_REVISION=NAME APPLY_BUSY_NETLISTS=FILES`` runs the case on a
  revision's netlists.

Tools
=====

The project needs the installed IHP SG13G2 kit (``$PDK_ROOT``), the open
flow's platform data (``$FLOW_HOME``, for the cell Liberty that sign-off
reads), the ``signoff`` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools that the Tools document in
``tools/`` names with their versions and the step that each runs. Open tools
do the rest (OpenROAD for pictures, OpenSTA for the hand-off constraint check,
KLayout for the GDS merge, ImageMagick for the small pictures in ``runs/``).
The block is flat, so flat timing across levels does not apply.

Repository
==========

The specification, the interface, the integration notes and the review table
are in ``doc/``, the run records in ``runs/``, the A1 and C1 RTL patches and
the C1 bench patch in ``eco/``, the B0 make fragment and design description in
``b0/``, and the descriptions and make fragments of C0, C1 and D0, with the D0
RTL patch, in ``c0/``, ``c1/`` and ``d0/``.
