# Culion-CWE

Culion-CWE is the combining-weight engine of one 16-dish subarray of an array telemetry receiver. It
delays each of 16 complex 8-bit antenna streams to align them, accumulates their 16 x 16 Hermitian
covariance, finds its principal eigenvector by power iteration and combines the aligned streams with the
conjugate weights into one 16-bit complex output every 8 cycles. It is one flat block, `cwe`, in IHP
SG13G2 at 136 MHz, with about 38,000 cells and eight 64 x 64 SRAMs, configured over a 32-bit AHB-Lite
slave on an asynchronous 100 MHz fabric clock. Revision A0 is the base layout with spare cells, and
revision A1 is its metal-only respin, which skips clipped snapshots and adds a sticky output-saturation
flag (STATUS bit 6) using spare cells and new wiring on Metal1 to Metal5 only.

This commit is release 1.0 of revision A0 and revision A1. Its figures come from one `make signoff`
(both revisions, `--record`) on commit d13ef94, run from a fresh clone with an empty build folder and
HOME (record r12). The commits after d13ef94 change documents, run records and the pending list, and
one tidies `make signoff` and the final slack report without changing what they do (the rebuilt layouts
were compared with r12's). The chip team's
hand-off is described in `doc/integration.rst`.

![routed layout](runs/img/r12_routed.png)

The specification, the interface, the integration notes and the review table are in `doc/`, the run
records in `runs/`, the A1 RTL patch in `eco/`.

## Targets and results

Every figure is from record r12 unless the row names another run.

| target | limit | A0 | A1 | run |
|---|---|---|---|---|
| setup slack, slow corner (1.08 V, 125 C), 5% OCV, 0.22 / 0.30 ns uncertainty | at least 0 | +1.076 ns | +1.076 ns | r12 |
| hold slack, slow and fast corners, 50 ps uncertainty | at least 0 | +0.023 ns | +0.023 ns | r12 |
| port budgets (snap 3.3 ns in, out 3.7 ns, AHB 4.5 ns each way) | as stated | met | met | r12 |
| static IR drop per rail | 3% | VDD 0.097%, VSS 0.107% | VDD 0.097%, VSS 0.108% | r12 |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | r12 |
| die area | 2,300,000 to 2,310,000 um2 | 2,305,406 um2 (2147.52 x 1073.52 um) | the A0 outline | r12 |
| layers below Metal1, cells added or moved | A1 as A0 | | base layers unchanged, 0 cells added, removed or moved, 59 nets rerouted | r12 |
| spare gates per A1 change | at most 30 | | clip skip 1, saturation flag 17 (and 4 spare flip-flops) | r12 |
| A1 netlist against the patched RTL | equivalent | | equivalent (layout against the ECO netlist, ECO netlist against the RTL) | r12 |
| output interval | 8 cycles | 8 cycles | 8 cycles | r12, bench `+test=workload` |
| latency at delay 0 | 17 cycles | 14 cycles | 14 cycles | r12, bench `+test=workload` |
| weights converge on the stronger source | yes | correlation 0.991 with its steering vector, 0.081 with the weaker source | 0.976 and 0.048 | r12, bench `+test=workload` |
| cells | about 32,000, ceiling 64,000 | 38,122 (36,001 without buffers and ties) | 38,159 synthesized from the A1 RTL; the layout keeps the A0 cells | r12 |
| placed utilization before repair and the clock tree | 48% (frozen band 47.5% to 49.5%) | 48.58% | the A0 placement | r12 |
| spare cells | at least 2% of cell area | 2.22% (102 groups) | 22 of them used | r12 |
| power on the workload (typical corner) | none set | 66.2 mW | 66.3 mW | r12 |

## Status

Release 1.0: `make signoff` on commit d13ef94, from a fresh clone, gave SIGNOFF PASS for `cwe` (A0) and
for `cwe_a1` (A1) at the same limits, and every own check of both revisions passed (record r12). The A1
frozen check held A1 to the A0 layout of the same run. `tb/pending`, added after that run, lists two
project misses under keys of the project's own: the undecided mutant proofs and the flow's setup slack
reading more than 50 ps from sign-off's. No check of the sign-off command is pending.

Closed: the specification, the RTL of every unit (frozen at commit b515711), the reference model and the
testbench (nine runs for A0 and eleven for A1, 100% of lines and 99.7% of branches, 29 of 30 and 18 of 20
mutants caught), the constraints of both modes, the flow from synthesis to GDS with every stage from
placement on timed at sign-off's corners, libraries and extraction (run r11), the outline frozen at 280
rows, the A1 patch with its metal-only change and ECO netlist, the hand-off views of both revisions with
constraints that stand alone, the integration notes, and CI.

Open:

- The clip skip is built for the flag timing that the interface document states (`snap_clip` sampled
  with `snap_valid`). The down-converter owner's approval of that timing is not recorded here.
- Mutants 9, 90 and 91 survive the testbench, and `make mutant-proofs` leaves all three undecided (run
  r10): no proof and no killing test exists for them.
- The flow's final setup slack reads 66 ps below sign-off's at the slow corner in `func` mode and 112 ps
  below it on the `scan_out` ports in `shift` mode (run r11). The first comes from the router's
  extraction, the second from the reference register of the output budgets. Hold agrees within 7 ps.
- The `clk` taps are balanced only as far as whole cells allow: their median arrivals lie within 61 ps
  of each other (run r11).
- Metal5 carries power straps only over the SRAMs, because the grid generator refused Metal5 straps over
  the whole core with the rails stacked to TopMetal1 (run r02).
- The A1 sign-off compares the layout with the ECO netlist rather than the resynthesized A1 RTL, against
  which 36 combiner registers stayed undecided (run r09); the ECO netlist is proven against the A1 RTL by
  the project's own equivalence check, and the sign-off's rtl check compares the layout with the A1 RTL.
- The A1 crossing entry in `signoff/cwe_a1.toml` names the spare flip-flop that the change script takes
  for the carried saturation bit, so it must follow the script's choice when the A0 placement changes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's
lock, design, bench, coverage and mutation checks, the flow through placement with its constraint, macro
and supply gate, the equivalence check of the placed netlist against the RTL, the early sign-off of the
placed design, the floorplan and scan check, and the sign-off command's bench, coverage and mutation
checks of A1.

`make layout` builds A0 through the GDS, its last stage repairing on each corner's extraction, and
`make a1-layout` changes A0's routed database into A1 with spares. `make views` writes the hand-off views
of both revisions into `build/views/a0` and `build/views/a1`: GDS, LEF, netlist, spare-cell map, Liberty
and SPEF for each corner, and an SDC for each mode and corner with every port budget resolved to numbers.
It then reads each SDC in the open timer with the views alone and holds its worst slack to the flow's.

`make signoff` rebuilds every result of both revisions, runs the sign-off command for `cwe` and for
`cwe_a1` side by side and then the project's own checks of each: the floorplan and scan check, the
four-state check that no control output is unknown after reset (`make xprop`), the shift through every
scan chain of the routed netlist (`make scan-shift`), the SRAM clocks against their read flip-flops
(`make check-sram-clocks`), the sign-off feed points against the routed straps (`make power-sources`),
the testbench at the other correlator widths (`make bench-widths`) and, for A1, the equivalence of the
ECO netlist with the A1 RTL (`make a1-equiv`). It fails if any of them fails. `make a1-signoff` runs the
A1 part alone.

Outside `make signoff`: `make mutant-proofs` runs the equivalence proofs of the surviving mutants,
`make estimate-errors` compares the estimated stages with the extraction of the routed layout, and
`make layer-rc` fits the estimated stages' layer values to a sign-off extraction.

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the open flow's platform data
(`$FLOW_HOME`, for the cell Liberty that sign-off reads), the `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with
their versions and the step that each runs. Open tools do the rest (OpenROAD for pictures, OpenSTA for the
hand-off constraint check, KLayout for the GDS merge, ImageMagick for the small pictures in `runs/`). The
block is flat, so flat timing across levels does not apply.

`MAC_COUNT` sets the number of complex multiply-accumulators (2, 4 or 6). The trial synthesis of run r01
set the default to 2, the width nearest the 32,000-cell estimate. `make bench-widths` runs the testbench
at 4 and 6.
