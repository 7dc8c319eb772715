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
bit one cycle after `snap_valid`, with 17 spare gates and C0's abstract. C0 serves a clip bit that comes
with `snap_valid`, C1 one that comes a cycle later, and no revision serves both. D0 is the low-power
derivative of C0: C0's function, outline, pins and straps, with 100 more clock gates on the banks that
load in few cycles, at 44.22 mW on the workload against C0's 64.70 mW.

![routed layout of A0](runs/img/r23_a0_routed.png)

## Targets and results

This commit is release 1.4 of revisions A0, A1, B0, C0, C1 and D0. Its figures come from one `make
signoff` (all six revisions, `--record`) on commit a936ae2, run from a fresh clone with an empty build
folder and HOME (record r27), unless a row names another run. The routed DEFs of A0, A1, B0, C0 and C1 and
the ECO netlists of A1 and C1 are byte-identical to release 1.3's (record r25), and D0 is new (record r26).
The commits after a936ae2 add the records r26 and r27, the rows that r27 wrote in `runs/signoff.csv`, the
D0 results in the documents, the D0 bench case `carry16` with its mutant target (now in CI and in D0's own
checks), the formal comparison of D0's changed units with C0's (`make d0-unit-proofs`), the gate report
script, the tools table, D0's floorplan table in the specification, the CI figures and the pending rows of
the misses found after r27, and two make targets written once instead of twice (the D0 bench cases on the
shared bench-case runner, and D0's bad spare-share copy as a setting of the shared one). Both new checks were run by hand on r27's build and passed. None of these
commits changes a layout, view or a result of r27. The chip team's hand-off is described in
`doc/integration.rst`.

| target | limit | A0 | A1 | B0 | C0 | C1 | D0 | run |
|---|---|---|---|---|---|---|---|---|
| `clk` period in `func` | 7.3529 ns (A0, A1, C0, C1, D0), 6.25 ns (B0) | 7.3529 ns | 7.3529 ns | 6.25 ns | 7.3529 ns | 7.3529 ns | 7.3529 ns | r27 |
| `snap_clip` sampled | with `snap_valid` (E0); C1 one cycle later (E1) | E0 | E0 | E0 | E0 | E1 | E0 | r27, bench |
| setup slack, slow corner (1.08 V, 125 C), 5% OCV, 0.22 / 0.30 ns uncertainty | at least 0 | +0.991 ns | +0.991 ns | +0.270 ns | +0.381 ns | +0.363 ns | +0.479 ns | r27 |
| hold slack, slow and fast corners, 50 ps uncertainty | at least 0 | +0.045 ns | +0.045 ns | +0.049 ns | +0.025 ns | +0.022 ns | +0.040 ns | r27 |
| port budgets (snap 3.3 ns in, out 3.7 ns, AHB 4.5 ns each way) | as stated | met | met | met | met | met | met | r27 |
| static IR drop per rail | 3% | VDD 0.128%, VSS 0.106% | VDD 0.128%, VSS 0.106% | VDD 0.101%, VSS 0.147% | VDD 0.22%, VSS 0.15% | VDD 0.22%, VSS 0.16% | VDD 0.14%, VSS 0.12% | r27 |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | r27 |
| die area | 2,300,000 to 2,310,000 um2 (C0, C1, D0: 1,690,000 to 1,770,000 um2) | 2,305,406 um2 (2147.52 x 1073.52 um) | the A0 outline | the A0 outline, pins and straps (`make b0-dropin`) | 1,729,577 um2 (1860.00 x 929.88 um), 2:1 | C0's outline and abstract (byte-identical LEF) | C0's outline, pins and straps (`make d0-dropin`) | r27 |
| layers below Metal1, cells added or moved | A1 as A0, C1 as C0 | | base layers unchanged, 0 cells added, removed or moved, 65 nets rerouted | | | base layers unchanged, 0 cells added, removed or moved, 58 nets rerouted | | r27 |
| spare gates per change | at most 30 | | clip skip 1, saturation flag 17 (and 4 spare flip-flops) | | | clip bit at E1 17, no spare flip-flop | | r27 |
| netlist against the RTL | equivalent | equivalent | equivalent (layout against the ECO netlist, ECO netlist against the RTL) | equivalent | equivalent (placed and routed netlists too) | equivalent (layout against the ECO netlist, ECO and routed netlists against the RTL) | equivalent (placed and routed netlists too); changed units proven equal to C0's (`make d0-unit-proofs`) | r27 |
| output interval | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | r27, bench `+test=workload` |
| latency at delay 0 | 17 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | r27, bench `+test=workload` |
| weights converge on the stronger source | yes | correlation 0.991 with its steering vector, 0.081 with the weaker source | 0.976 and 0.048 | 0.970 and 0.183 | 0.976 and 0.048 | 0.976 and 0.048 | 0.976 and 0.048 | r27, bench `+test=workload` |
| cells | about 32,000, ceiling 64,000 | 38,122 (36,001 without buffers and ties) | 38,159 synthesized from the A1 RTL; the layout keeps the A0 cells | 38,685 (36,310 without buffers and ties) | 38,022 synthesized | C0's cells | 32,778 synthesized, 164 clock gates | r27 |
| placed utilization before repair and the clock tree | A0 48%, frozen band 47.5% to 49.5% (B0: 47.9% to 49.9%); C0 65%, band 64.1% to 66.0%; D0 band 61.6% to 63.6% | 48.66% | the A0 placement | 49.03% in the A0 outline | 65.35% | the C0 placement | 62.64% | r27 |
| spare gates and flip-flops, share of the routed standard-cell area | at least 2% | 2.17% (113 groups) | 22 gates and 4 flip-flops of them used, 2.11% left | 2.13% (114 groups) | 2.38% (123 groups) | 17 gates of C0's used, 2.35% left | 2.56% (124 groups) | r27 |
| power on the workload (typical corner) | D0 at most 51.7 mW, none set for the others | 66.3 mW | 66.4 mW | 79.29 mW | 64.70 mW | 64.73 mW | 44.22 mW | r27 |

## Status

Release 1.4: `make signoff` on commit a936ae2, from a fresh clone, gave SIGNOFF PASS for `cwe` (A0),
`cwe_a1` (A1), `cwe_b0` (B0), `cwe_c0` (C0), `cwe_c1` (C1) and `cwe_d0` (D0), each at its locked limits,
and every own check of the six revisions passed (record r27). D0 meets its power goal with 44.22 mW
against at most 51.7 mW. The clone stood outside the folder of the locked limits, so the lock check was not
applicable there; `signoff lock` in the working checkout on the same commit passed. `tb/pending` lists seven project items
under keys of the project's own, each with its figure: the three mutants of A0 to C1 that survive the
testbench and are proven unreachable only by the project's unit miters, the flow's setup slack reading more
than 50 ps from sign-off's in A0 to C1 and in D0 (two rows), C0's band mouths reading over the usable tracks
of the track budget (1.23 on the global placement) while the global route has no overflow, CI over its
20-minute aim, D0's mutation survivors, and the clip-timing swap's judgement, which is not the one first
asked for. No check of the
sign-off command is pending.

Closed: the specification, the RTL of every unit (frozen at commit b515711), the reference model and the
testbench (nine runs for A0, eleven for A1, B0 and C0, and twelve with the bench patch for C1, 100% of lines
and 99.7% of branches, 29 of 30 and 18 of 20 mutants caught), the constraints of every mode and revision,
the flow from synthesis to GDS with every stage from placement on timed at sign-off's corners, libraries
and extraction (run r11), the outline of A0 frozen at 280 rows, spares of at least 2% of the routed cell
area in A0 and B0 (run r23), the A1 patch with its metal-only change and ECO netlist, revision B0 at 160
MHz with no RTL timing change (runs r14, r15 and r23), the bench cases of the B0 review (lane 15 alone,
ITER 1, 2 and 32), revision C0 in its 242-row outline with its track budget, floorplan trial (run r20) and
layout (run r21), revision C1 with its RTL and bench patches, change script, ECO netlist and proofs (run
r24), revision D0 with its clock gates, sizing recovery, layout, own checks and power (record r26), the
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
- The flow's final setup slack reads below sign-off's by more than the aim of 50 ps in A0 and A1 (70 ps
  at the slow corner in `func` mode and 107 ps on the `scan_out` ports in `shift` mode, run r23), in C0
  (43 and 104 ps, run r21) and in C1 (41 and 105 ps, run r24). B0's reads within 6 ps (run r23).
  D0's reads 86 ps below in `func` (record r26, pending row `d0-flow-vs-signoff`).
- C0's band mouths read up to 1.23 of their usable tracks on the global placement while the global route
  has no overflow, and the mouth limit of 1.25 comes from the floorplan trials of run r20. The three trials
  that were not chosen were not routed in detail.
- `make signoff` runs at most four sign-off levels at once, and their DRC processes take most of the
  machine's 47 GB (45,020 MB at the peak of record r27), so nothing else should run beside it. Six
  levels took 135 minutes.
- D0's sign-off mutation check catches 27 of 30 and 18 of 20 mutants. Survivor 7 (CV2's read bit 48
  inverted) is caught by the project's own bench case `carry16` (`make d0-bench-cases-mutant`, in CI),
  which runs outside the sign-off command's checks and gives no coverage figure. Survivors 27 and 108 are
  read from the RTL as changing no port, which no tool has proven; 10 and 91 are C0's survivors 9 and 91.
- CI runs above its aim of 20 minutes on an idle machine (21 min 28 s and 22 min 58 s on the last two
  commits). A0's and A1's sign-off steps, whose coverage and mutation checks run on two different RTLs,
  take 8 of its minutes.
- `make d0-unit-proofs` proves D0's seven changed units equal to C0's with `scan_en` held at 0, cut
  multipliers, an assumed start of the SRAM read registers and, for the correlator and the power
  iteration, stated lemmas; the power iteration's proof rests on Yices alone. It runs outside `make
  signoff` and CI.
- In D0's timing models `out_valid` leaves 0.67 ns later than in C0's at the slow corner (2.27 against
  1.59 ns), within the output budget. The cause was not traced.
- D0's sizing-recovery stage resized 1,909 cells but saved little (0.19 mW on a trial copy of C0); its
  share of D0's saving was not measured apart.
- C1's change stops, its clip-timing swap judgement and their bad cases ran in `make signoff` (record r27).
  The judgement takes a failure as the clip timing's when the first result found wrong has a CLIP_COUNT
  error and every other error is one that other snapshots taken bring with them, so a fault that shows
  only such errors beside a CLIP_COUNT error would still count.
- C1's multiplexers stand in series with the 64:1 lookups of lanes 0 and 8, whose setup slack fell from
  +1.57 ns to +0.72 ns at `valid_a[0]`, mostly because `frame_tick[1]` now drives 7 loads ahead of the lookup
  select. No spare was spent on buying it back.
- C1's change script repeats A1's procedures for nets and pins rather than sharing them, and no hold
  repair with spare gates was needed or tried.
- The bench cases of `tests/cases/b0_bench.patch` and the C1 bench runs on netlists run outside the
  sign-off command's bench, coverage and mutation checks (the command allows 12 runs): CI runs the first on
  the RTL, the synthesized and the placed netlist of A0 and B0 and shows them failing on a faulty netlist,
  and `make signoff` runs them on B0's routed netlist and C1's bench on C1's netlists. They give no coverage
  figures.
- The `clk` taps are balanced only as far as whole cells allow: their median arrivals lie within 61 ps
  of each other in A0 (run r11) and within 94 ps in C0 (run r21).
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

The test command is `make ci`, which `.ci/run` calls on a clean clone. CI passed its 29 steps from a
fresh clone with an empty HOME in 21 minutes 28 seconds on commit 02e0b18 and in 22 minutes 58 seconds on
commit f5746d6 and in 22 minutes 28 seconds on commit 16208b5, each with nothing beside it, and 28 of them (all but `d0-bench-cases-mutant`, 7 s) in 18
minutes 13 seconds on commit a936ae2 beside the layouts of the release run r27. The same steps took 10% to
20% longer in the later runs (the A0 sign-off step 206, 216 and 249 s), so the machine's speed moved
between them. The D0 steps take about 3 minutes. Reading each design description once per make and
taking B0's placement as made in the B0 steps after it saved about 70 to 80 s against release 1.3, which
was not enough to keep CI under the aim of 20 minutes on an idle machine.

The build, the revision targets, `make signoff` and the checks outside it are described in the build
reference, `doc/building.rst`. The other documents are in `doc/` and the run records in `runs/`. Besides
the IHP SG13G2 kit and the open flow's platform data, the project needs the `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step that each runs.
