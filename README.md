# Culion-CWE

Culion-CWE is the combining-weight engine of one 16-dish subarray of an array telemetry receiver. It
delays each of 16 complex 8-bit antenna streams to align them, accumulates their 16 x 16 Hermitian
covariance, finds its principal eigenvector by power iteration and combines the aligned streams with the
conjugate weights into one 16-bit complex output every 8 cycles. It is one flat block, `cwe`, in IHP
SG13G2, with about 38,000 cells and eight 64 x 64 SRAMs, configured over a 32-bit AHB-Lite slave on an
asynchronous 100 MHz fabric clock.

Revision A0 is the base layout at 136 MHz with spare cells, and A1 is its metal-only respin, which skips
clipped snapshots and adds a sticky output-saturation flag (STATUS bit 6). B0 is the 160 MHz speed grade,
a full-layer revision with the A1 function in the A0 outline. C0 is the cost-down part, the A1 function
at 136 MHz in a 2:1 die of 1,860.00 x 929.88 um at 65% utilization, 25% smaller than A0's, with the pins
in A0's order at new positions. C1 is C0's metal-only respin for a down-converter that presents the clip
bit one cycle after `snap_valid`, with 19 spare gates and C0's abstract. C0 serves a clip bit that comes
with `snap_valid`, C1 one that comes a cycle later, and no revision serves both. D0 is the low-power
derivative of C0: C0's function, outline, pins and straps, with 100 more clock gates on the banks that
load in few cycles, at 44.07 mW on the workload against C0's 64.39 mW.

![routed layout of A0](runs/img/r29_a0_routed.png)

## Targets and results

This commit is release 1.5 of revisions A0, A1, B0, C0, C1 and D0, in which STATUS.APPLY_BUSY also covers
the resend that `rst_n` alone makes pending. Every full-layer revision was laid out again from the mended
RTL, and A1 and C1 are their change scripts on the new A0 and C0. The figures come from one `make signoff`
(all six revisions, `--record`) on commit f38982e, run from a fresh clone with an empty build folder and
HOME (record r29), unless a row names another run. Its routed DEFs are byte-identical to those of the
working checkout's runs of record r28. The commits after f38982e add the records r28 and r29, the rows
that r29 wrote in `runs/signoff.csv`, the documents' figures of the new layouts and C0's track budget made
again from its new global placement, and the APPLY_BUSY case's make fragment, which now takes each
revision's own patched sources (the case and its bad copy were run again after that change). None of them
changes a layout or view. The chip team's
hand-off is described in `doc/integration.rst`.

| target | limit | A0 | A1 | B0 | C0 | C1 | D0 | run |
|---|---|---|---|---|---|---|---|---|
| `clk` period in `func` | 7.3529 ns (A0, A1, C0, C1, D0), 6.25 ns (B0) | 7.3529 ns | 7.3529 ns | 6.25 ns | 7.3529 ns | 7.3529 ns | 7.3529 ns | r29 |
| `snap_clip` sampled | with `snap_valid` (E0); C1 one cycle later (E1) | E0 | E0 | E0 | E0 | E1 | E0 | r29, bench |
| setup slack, slow corner (1.08 V, 125 C), 5% OCV, 0.22 / 0.30 ns uncertainty | at least 0 | +0.723 ns | +0.170 ns | +0.161 ns | +0.887 ns | +0.896 ns | +0.701 ns | r29 |
| hold slack, slow and fast corners, 50 ps uncertainty | at least 0 | +0.019 ns | +0.019 ns | +0.066 ns | +0.047 ns | +0.047 ns | +0.039 ns | r29 |
| port budgets (snap 3.3 ns in, out 3.7 ns, AHB 4.5 ns each way) | as stated | met | met | met | met | met | met | r29 |
| static IR drop per rail | 1.5% for the block (3% with the chip) | VDD 0.113%, VSS 0.123% | VDD 0.113%, VSS 0.123% | VDD 0.131%, VSS 0.176% | VDD 0.179%, VSS 0.151% | VDD 0.180%, VSS 0.152% | VDD 0.167%, VSS 0.127% | r29 |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | r29 |
| die area | 2,300,000 to 2,310,000 um2 (C0, C1, D0: 1,690,000 to 1,770,000 um2) | 2,305,406 um2 (2147.52 x 1073.52 um) | the A0 outline | the A0 outline, pins and straps (`make b0-dropin`) | 1,729,577 um2 (1860.00 x 929.88 um), 2:1 | C0's outline and abstract (byte-identical LEF) | C0's outline, pins and straps (`make d0-dropin`) | r29 |
| layers below Metal1, cells added or moved | A1 as A0, C1 as C0 | | base layers unchanged, 0 cells added, removed or moved, 138 nets rerouted | | | base layers unchanged, 0 cells added, removed or moved, 56 nets rerouted | | r29 |
| spare gates per change | at most 30 | | clip skip 1, saturation flag 17 (and 4 spare flip-flops) | | | clip bit at E1 19, no spare flip-flop | | r29 |
| netlist against the RTL | equivalent | equivalent | equivalent (layout against the ECO netlist, ECO netlist against the RTL) | equivalent | equivalent (placed and routed netlists too) | equivalent (layout against the ECO netlist, ECO and routed netlists against the RTL) | equivalent (placed and routed netlists too); changed units proven equal to C0's (`make d0-unit-proofs`, r28) | r29 |
| output interval | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | r29, bench `+test=workload` |
| latency at delay 0 | 17 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | r29, bench `+test=workload` |
| weights converge on the stronger source | yes | correlation 0.991 with its steering vector, 0.081 with the weaker source | 0.976 and 0.048 | 0.970 and 0.183 | 0.976 and 0.048 | 0.976 and 0.048 | 0.976 and 0.048 | r29, bench `+test=workload` |
| STATUS.APPLY_BUSY across `rst_n` alone | 1 until the resent configuration is loaded | bench case `apply_busy_reset` passes on the RTL and the routed netlist | passes | passes | passes | passes | passes | r29, own checks |
| cells | about 32,000, ceiling 64,000 | 38,235 (36,076 without buffers and ties) | 38,269 synthesized from the A1 RTL; the layout keeps the A0 cells | 38,683 (36,626 without buffers and ties) | 38,129 synthesized | C0's cells | 32,681 synthesized, 164 clock gates | r29 |
| placed utilization before repair and the clock tree | A0 48%, frozen band 47.5% to 49.5% (B0: 47.9% to 49.9%); C0 65%, band 64.1% to 66.0%; D0 band 61.6% to 63.6% | 48.69% | the A0 placement | 48.96% in the A0 outline | 65.35% | the C0 placement | 62.60% | r29 |
| spare gates and flip-flops, share of the routed standard-cell area | at least 2% | 2.16% (113 groups) | 22 gates and 4 flip-flops of them used, 2.10% left (r28) | 2.15% (114 groups) | 2.38% (123 groups) | 19 gates of C0's used, 2.36% left | 2.52% (124 groups) | r29 |
| power on the workload (typical corner) | D0 at most 51.7 mW, none set for the others | 65.28 mW | 65.39 mW | 78.58 mW | 64.39 mW | 64.42 mW | 44.07 mW | r29 |

## Status

Release 1.5: `make signoff` on commit f38982e, from a fresh clone, gave SIGNOFF PASS for `cwe` (A0),
`cwe_a1` (A1), `cwe_b0` (B0), `cwe_c0` (C0), `cwe_c1` (C1) and `cwe_d0` (D0), each at its locked limits
with the lock check passed, and every own check of the six revisions passed, the bench case
`apply_busy_reset` on each revision's RTL and routed netlist among them (record r29). D0 meets its power
goal with 44.07 mW against at most 51.7 mW. `tb/pending` lists six project items under keys of the
project's own, each with its figure: the three mutants of A0 to C1 that survive the testbench and are
proven unreachable only by the project's unit miters, the flow's setup slack reading more than 50 ps from
sign-off's in A0, A1, C0 and C1 and in D0 (two rows), C0's band mouths reading over the usable tracks of the
track budget (1.23 on the global placement) while the global route has no overflow, D0's mutation
survivors, and the clip-timing swap's judgement, which is not the one first asked for. No check of the
sign-off command is pending.

Every script and patch of a metal change still runs on the release 1.5 layouts. The A1 and C1 change
scripts ran again on the new A0 and C0 databases, and C0's fallback proofs on C0's new synthesized netlist.
Their forms of release 1.4, C1's of which named the gates of C0's earlier netlist, run at commit d3bb47b,
the tree of release 1.4.

Closed: the specification, the RTL of every unit (frozen at commit b515711, with the APPLY_BUSY mend of
commit f196230), the reference model and the testbench (nine runs for A0, eleven for A1, B0 and C0, and
twelve with the bench patch for C1, 100% of lines and 99.7% of branches, 29 of 30 and 18 of 20 mutants
caught), the bench case of APPLY_BUSY across `rst_n` alone, the constraints of every mode and revision,
the flow from synthesis to GDS with every stage from placement on timed at sign-off's corners, libraries
and extraction (run r11), the outline of A0 frozen at 280 rows, spares of at least 2% of the routed cell
area in every revision, the A1 patch with its metal-only change and ECO netlist, revision B0 at 160 MHz
with no RTL timing change (runs r14, r15 and r23), the bench cases of the B0 review (lane 15 alone, ITER 1,
2 and 32), revision C0 in its 242-row outline with its track budget and floorplan trial (run r20), revision
C1 with its RTL and bench patches, change script, ECO netlist and proofs, revision D0 with its clock gates,
sizing recovery, own checks and power (record r26), the layouts of release 1.5 (records r28 and r29), the
hand-off views of the six revisions with constraints that stand alone, the integration notes, and CI.

Open:

- A1, B0, C0 and D0 take the clip bit with `snap_valid`, and C1 one cycle later. The down-converter owner's
  approval of either timing is not recorded here, so the part to build depends on a timing that is not
  confirmed. C0's other metal fallback (the skip turned off) is counted and proven on C0's synthesized
  netlist only (`make c0-fallback-proofs`, outside `make signoff`) and has not been built.
- Mutants 9, 90 and 91 survive the testbench. `make mutant-methods` proves all three unreachable at the
  ports of their units on miters with stated invariants at MAC_COUNT 2 (runs r13 and r19), so no test
  can kill them, and shows each miter failing or undecided on a mutant that its units do show. The step
  from the weight-hold property of mutant 9 to the assumption of its combiner miter is read from the RTL
  and not checked by a tool. `make mutant-proofs` (run r10) leaves all three undecided.
- The flow's final setup slack reads below sign-off's by more than the aim of 50 ps in A0 (88 ps at the
  slow corner in `func` mode and 117 ps on the `scan_out` ports in `shift` mode), in A1 (69 and 115 ps), in
  C0 (33 and 101 ps), in C1 (36 and 99 ps) and in D0 (82 and 126 ps, pending row `d0-flow-vs-signoff`).
  B0's reads within 10 ps. The flow's hold reads up to 5 ps above sign-off's. All figures are r29's
  sign-off against the flow's final figures of the same layouts.
- C0's band mouths read up to 1.23 of their usable tracks on the global placement while the global route
  has no overflow, and the mouth limit of 1.25 comes from the floorplan trials of run r20. The three trials
  that were not chosen were not routed in detail.
- `make signoff` runs at most four sign-off levels at once, and their DRC processes take most of the
  machine's 47 GB (44,298 MB at the peak of record r29), so nothing else should run beside it. Six
  levels took 83 minutes in r29.
- D0's sign-off mutation check catches 27 of 30 and 18 of 20 mutants. Survivor 7 (CV2's read bit 48
  inverted) is caught by the project's own bench case `carry16` (`make d0-bench-cases-mutant`, in CI),
  which runs outside the sign-off command's checks and gives no coverage figure. Survivors 27 and 108 are
  read from the RTL as changing no port, which no tool has proven; 10 and 91 are C0's survivors 9 and 91.
- `make d0-unit-proofs` proves D0's seven changed units equal to C0's with `scan_en` held at 0, cut
  multipliers, an assumed start of the SRAM read registers and, for the correlator and the power
  iteration, stated lemmas; the power iteration's proof rests on Yices alone. It runs outside `make
  signoff` and CI, and passed on the RTL of release 1.5 (record r28).
- In C0's and C1's timing models `out_valid` leaves 2.86 ns after `clk` at the slow corner, against 1.87
  ns in D0's, within the output budget. C0's `out_valid` flip-flop is placed about 1,190 um from its pin,
  behind a buffer of 0.81 ns, where D0's stands 61 um from it (r29). No placement constraint holds it.
- D0's sizing-recovery stage resized 1,909 cells but saved little (0.19 mW on a trial copy of C0); its
  share of D0's saving was not measured apart.
- C1's change stops, its clip-timing swap judgement and their bad cases ran in `make signoff` (record r29).
  The judgement takes a failure as the clip timing's when the first result found wrong has a CLIP_COUNT
  error and every other error is one that other snapshots taken bring with them, so a fault that shows
  only such errors beside a CLIP_COUNT error would still count.
- C1's multiplexers stand in series with the 64:1 lookups of lanes 0 and 8, whose least setup slack is
  +0.97 ns at `valid_a[0]` on sign-off's extraction (r29). No spare was spent on buying back what the
  multiplexers cost.
- C1's change script repeats A1's procedures for nets and pins rather than sharing them, and no hold
  repair with spare gates was needed or tried.
- A1's change on the A0 of release 1.5 takes spare gates up to 315 um from the point that each joins
  (`spare_83_mux2`), while the change of run r12, from which C0 and C1 take their reach of 170 um, stayed
  within 170 um. A1's script has no reach limit. Its least slack is +0.170 ns, on `ahb_hrdata[6]` (r29).
- The bench cases of `tests/cases/b0_bench.patch` and the C1 bench runs on netlists run outside the
  sign-off command's bench, coverage and mutation checks (the command allows 12 runs): CI runs the first on
  the RTL, the synthesized and the placed netlist of A0 and B0 and shows them failing on a faulty netlist,
  and `make signoff` runs them on B0's routed netlist and C1's bench on C1's netlists. They give no coverage
  figures.
- The `clk` taps are balanced only as far as whole cells allow: their median arrivals lie within 62 ps
  of each other in A0 and within 85 ps in C0 (run r29).
- Metal5 carries power straps only over the SRAMs, because the grid generator refused Metal5 straps over
  the whole core with the rails stacked to TopMetal1 (run r02).
- The A1 and C1 sign-offs compare each layout with its ECO netlist rather than with a resynthesis of the
  patched RTL, against which 36 combiner registers stayed undecided for A1 (run r09); each ECO netlist is
  proven against its RTL by the project's own equivalence check.
- The A1 crossing entry in `signoff/cwe_a1.toml` names the spare flip-flops that the change script takes.
  `make a1-crossing-spares` checks it against the routed netlist in `make signoff`.
- The layout scripts now share one DEF and LEF reader, which made the floorplan check and the change
  picture slower (up to 20 s on a routed DEF); the drop-in check keeps its own exact reader.
- Release 1.0 synthesizes with the kit's cell Liberty (revision 0.1.4) and lays out with the platform's
  copy (0.1.3); B0 synthesizes with the platform's copy. The A0 and A1 flows are kept as released, so
  their routed repair still reads slow-corner setup on the fast corner's wires in its hold round, which
  B0's repair no longer does.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. CI passed its 31 steps from a fresh
clone with an empty HOME in 16 minutes 14 seconds on commit a89c4d5 with nothing beside it, and in 15
minutes 13 seconds on commit f38982e beside the layouts and the first sign-off runs of the release run r29
(the A0 sign-off step 174 and 173 s). The 29 steps of release 1.4 took 21 to
23 minutes with nothing beside them on the machine of that release (commits 02e0b18, f5746d6 and
16208b5). The two steps of the bench case `apply_busy_reset` took 18 and 3 s.

The build, the revision targets, `make signoff` and the checks outside it are described in the build
reference, `doc/building.rst`. The other documents are in `doc/` and the run records in `runs/`. Besides
the IHP SG13G2 kit and the open flow's platform data, the project needs the `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step that each runs.
