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
with `snap_valid`, C1 one that comes a cycle later, and no revision serves both.

![routed layout of A0](runs/img/r23_a0_routed.png)

## Targets and results

This commit is release 1.3 of revisions A0, A1, B0, C0 and C1. Its figures come from one `make signoff`
(all five revisions, `--record`) on commit 1a7c7a9, run from a fresh clone with an empty build folder
and HOME (record r25). Release 1.3 gives A0 and B0 spare groups enough for 2% of the routed cell area,
which moves their layouts (record r23): release 1.3's A0 replaces the A0 of earlier releases, with its
views, its spare map and A1's change, and an A0 built from an earlier release cannot take the new A1. C0's
routed DEF is byte-identical to release 1.2's, and C1 is built on it (record r24). The commits after
1a7c7a9 add the release record, the rows that it wrote in `runs/signoff.csv`, this README and wording in
the specification and the integration notes, shorter opening comments of two own-check scripts
(`scripts/eco_paths.tcl`, `scripts/spare_hops.py`), and a loop in place of repeated lines in C1's change
script, after which C1's routed DEF and change record were rebuilt byte-identical to the release's. They
also add bad-input targets for the stops of C1's change stage and for the clip-timing swap, a stricter
judgement of that swap, and the build reference in `doc/`, which took the target descriptions from this
README. None of them changes a layout, view or the result of a check. The chip team's hand-off is
described in `doc/integration.rst`.

Every figure is from record r25, the release run, unless the row names another run. The A0, A1 and B0
layouts are those of record r23, C0's that of release 1.2 and C1's that of record r24, each rebuilt byte for
byte by the release run.

| target | limit | A0 | A1 | B0 | C0 | C1 | run |
|---|---|---|---|---|---|---|---|
| `clk` period in `func` | 7.3529 ns (A0, A1, C0, C1), 6.25 ns (B0) | 7.3529 ns | 7.3529 ns | 6.25 ns | 7.3529 ns | 7.3529 ns | r25 |
| `snap_clip` sampled | with `snap_valid` (E0); C1 one cycle later (E1) | E0 | E0 | E0 | E0 | E1 | r25, bench |
| setup slack, slow corner (1.08 V, 125 C), 5% OCV, 0.22 / 0.30 ns uncertainty | at least 0 | +0.991 ns | +0.991 ns | +0.270 ns | +0.381 ns | +0.363 ns | r25 |
| hold slack, slow and fast corners, 50 ps uncertainty | at least 0 | +0.045 ns | +0.045 ns | +0.049 ns | +0.025 ns | +0.022 ns | r25 |
| port budgets (snap 3.3 ns in, out 3.7 ns, AHB 4.5 ns each way) | as stated | met | met | met | met | met | r25 |
| static IR drop per rail | 3% | VDD 0.128%, VSS 0.106% | VDD 0.128%, VSS 0.106% | VDD 0.101%, VSS 0.147% | VDD 0.22%, VSS 0.15% | VDD 0.22%, VSS 0.16% | r25 |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | r25 |
| die area | 2,300,000 to 2,310,000 um2 (C0, C1: 1,690,000 to 1,770,000 um2) | 2,305,406 um2 (2147.52 x 1073.52 um) | the A0 outline | the A0 outline, pins and straps (`make b0-dropin`) | 1,729,577 um2 (1860.00 x 929.88 um), 2:1 | C0's outline and abstract (byte-identical LEF) | r25 |
| layers below Metal1, cells added or moved | A1 as A0, C1 as C0 | | base layers unchanged, 0 cells added, removed or moved, 65 nets rerouted | | | base layers unchanged, 0 cells added, removed or moved, 58 nets rerouted | r25 |
| spare gates per change | at most 30 | | clip skip 1, saturation flag 17 (and 4 spare flip-flops) | | | clip bit at E1 17, no spare flip-flop | r25 |
| netlist against the RTL | equivalent | equivalent | equivalent (layout against the ECO netlist, ECO netlist against the RTL) | equivalent | equivalent (placed and routed netlists too) | equivalent (layout against the ECO netlist, ECO and routed netlists against the RTL) | r25 |
| output interval | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | r25, bench `+test=workload` |
| latency at delay 0 | 17 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | 14 cycles | r25, bench `+test=workload` |
| weights converge on the stronger source | yes | correlation 0.991 with its steering vector, 0.081 with the weaker source | 0.976 and 0.048 | 0.970 and 0.183 | 0.976 and 0.048 | 0.976 and 0.048 | r25, bench `+test=workload` |
| cells | about 32,000, ceiling 64,000 | 38,122 (36,001 without buffers and ties) | 38,159 synthesized from the A1 RTL; the layout keeps the A0 cells | 38,685 (36,310 without buffers and ties) | 38,022 synthesized | C0's cells | r25 |
| placed utilization before repair and the clock tree | A0 48%, frozen band 47.5% to 49.5% (B0: 47.9% to 49.9%); C0 65%, band 64.1% to 66.0% | 48.66% | the A0 placement | 49.03% in the A0 outline | 65.35% | the C0 placement | r25 |
| spare gates and flip-flops, share of the routed standard-cell area | at least 2% | 2.17% (113 groups) | 22 gates and 4 flip-flops of them used, 2.11% left | 2.13% (114 groups) | 2.38% (123 groups) | 17 gates of C0's used, 2.35% left | r25 |
| power on the workload (typical corner) | none set | 66.3 mW | 66.4 mW | 79.29 mW | 64.70 mW | 64.73 mW | r25 |

## Status

Release 1.3: `make signoff` on commit 1a7c7a9, from a fresh clone, gave SIGNOFF PASS for `cwe` (A0),
`cwe_a1` (A1), `cwe_b0` (B0), `cwe_c0` (C0) and `cwe_c1` (C1), each at its locked limits, and every own
check of the five revisions passed (record r25). The A1 frozen check held A1 to the A0 layout of the same
run, and the C1 frozen check held C1 to C0's. `tb/pending` lists three project items under keys of the
project's own: the three mutants that survive the testbench and are proven unreachable only by the
project's unit miters, the flow's setup slack reading more than 50 ps from sign-off's, and C0's band
mouths reading over the usable tracks of the track budget (1.23 on the global placement) while the global
route has no overflow. No check of the sign-off command is pending.

Closed: the specification, the RTL of every unit (frozen at commit b515711), the reference model and the
testbench (nine runs for A0, eleven for A1, B0 and C0, and twelve with the bench patch for C1, 100% of lines
and 99.7% of branches, 29 of 30 and 18 of 20 mutants caught), the constraints of every mode and revision,
the flow from synthesis to GDS with every stage from placement on timed at sign-off's corners, libraries
and extraction (run r11), the outline of A0 frozen at 280 rows, spares of at least 2% of the routed cell
area in A0 and B0 (run r23), the A1 patch with its metal-only change and ECO netlist, revision B0 at 160
MHz with no RTL timing change (runs r14, r15 and r23), the bench cases of the B0 review (lane 15 alone,
ITER 1, 2 and 32), revision C0 in its 242-row outline with its track budget, floorplan trial (run r20) and
layout (run r21), revision C1 with its RTL and bench patches, change script, ECO netlist and proofs (run
r24), the hand-off views of the five revisions with constraints that stand alone, the integration notes,
and CI.

Open:

- A1, B0 and C0 take the clip bit with `snap_valid`, and C1 one cycle later. The down-converter owner's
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
- C0's band mouths read up to 1.23 of their usable tracks on the global placement while the global route
  has no overflow, and the mouth limit of 1.25 comes from the floorplan trials of run r20. The three trials
  that were not chosen were not routed in detail.
- `make signoff` runs at most four sign-off levels at once, and their DRC processes take most of the
  machine's 47 GB (record r25 gives the peak), so nothing else should run beside it.
- C1's multiplexers stand in series with the 64:1 lookups of lanes 0 and 8, whose setup slack fell from
  +1.57 ns to +0.72 ns at `valid_a[0]`, mostly because `frame_tick[1]` now drives 7 loads ahead of the lookup
  select. No spare was spent on buying it back.
- C1's change script repeats A1's procedures for nets and pins rather than sharing them, and no hold
  repair with spare gates was needed or tried. Its stops for a moved cell and for a load past the fanout
  limit were seen to fail after the release run (`make c1-eco-stop-moved-bad`, and `make
  c1-eco-stop-fanout-bad` at limits of 5 and 6, since every net that the change joins still has room at
  7). No `make signoff` has run them yet.
- The clip-timing swap now counts a run's failure as the expected one only when the first result found
  wrong has a CLIP_COUNT error and every other error is one that other snapshots taken bring with them
  (weights, SCALE, STATUS.EMPTY, outputs), and it passes on the logs of the release build. A
  fault that shows only such errors beside a CLIP_COUNT error would still count as the clip timing's.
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

The test command is `make ci`, which `.ci/run` calls on a clean clone. CI passed its 23 steps in 19
minutes 52 seconds from a fresh clone with an empty HOME on commit 934db8d, with three sign-off runs on the
machine beside it, in 21 minutes 7 seconds on commit 645423e beside the release run's sign-off of C1, and
in 17 minutes 3 seconds on commit 96b0452 with nothing beside it.

The build, the revision targets, `make signoff` and the checks outside it are described in the build
reference, `doc/building.rst`. The other documents are in `doc/` and the run records in `runs/`. Besides
the IHP SG13G2 kit and the open flow's platform data, the project needs the `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step that each runs.
