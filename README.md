# Culion-CWE

Culion-CWE is the combining-weight engine of one 16-dish subarray of an array telemetry receiver. It
delays each of 16 complex 8-bit antenna streams to align them, accumulates their 16 x 16 Hermitian
covariance, finds its principal eigenvector by power iteration and combines the aligned streams with the
conjugate weights into one 16-bit complex output every 8 cycles. It is one flat block, `cwe`, in IHP
SG13G2 at 136 MHz, with about 38,000 cells and eight 64 x 64 SRAMs, configured over a 32-bit AHB-Lite
slave on an asynchronous 100 MHz fabric clock. Revision A0 is the base layout with spare cells, and
revision A1 is its metal-only respin, which skips clipped snapshots and adds a sticky output-saturation
flag (STATUS bit 6) using spare cells and new wiring on Metal1 to Metal5 only.

![routed layout](runs/img/r08_routed.png)

The specification, the interface and the review table are in `doc/`, the run records in `runs/`, the A1
RTL patch in `eco/`.

## Targets and results

A0's figures come from its sign-off run of commit bc024bb (record r08), which commit 69e5936 repeated with
the same result, and A1's from the sign-off run of commit d542d86 (record r09), unless the row names
another run.

| target | limit | A0 | A1 | run |
|---|---|---|---|---|
| setup slack, slow corner (1.08 V, 125 C), 5% OCV, 0.22 / 0.30 ns uncertainty | at least 0 | +0.609 ns | +0.609 ns | r08, r09 |
| hold slack, slow and fast corners, 50 ps uncertainty | at least 0 | +0.092 ns | +0.092 ns | r08, r09 |
| port budgets (snap 3.3 ns in, out 3.7 ns, AHB 4.5 ns each way) | as stated | met | met | r08, r09 |
| static IR drop per rail | 3% | VDD 0.11%, VSS 0.10% | VDD 0.11%, VSS 0.10% | r08, r09 |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | r08, r09 |
| layers below Metal1, cells added or moved | A1 as A0 | | base layers unchanged, 0 cells added, removed or moved | r09 |
| spare gates per A1 change | at most 30 | | clip skip 1, saturation flag 17 | r09 |
| A1 netlist against the patched RTL | equivalent | | equivalent (layout against the ECO netlist, ECO netlist against the RTL) | r09 |
| output interval | 8 cycles | 8 cycles | 8 cycles | bench `+test=workload` |
| latency at delay 0 | 17 cycles | 14 cycles | 14 cycles | bench `+test=workload` |
| weights converge on the stronger source | yes | correlation 0.997 with its steering vector | the same bench passes | bench `+test=workload` |
| cells | about 32,000, ceiling 64,000 | 38,122 (36,001 without buffers and ties) | the A0 cells | r08 |
| placed utilization before repair and the clock tree | 48% | 48.58% | the A0 placement | r08 |
| spare cells | at least 2% of cell area | 2.24% | 22 of them used | r08, r09 |
| power on the workload (typical corner) | none set | 64.6 mW | 64.8 mW | r08, r09 |

## Status

A0 is signed off: `make signoff` on commit bc024bb gave SIGNOFF PASS at the block's only level, `cwe`,
and every own check passed (record r08). A fresh clone of the record's commit, built from an empty
folder, gave the same verdict, an identical routed layout and figures that pass the record check.
Commit 69e5936, after the A1 work, gave SIGNOFF PASS again with the record check passing.

A1 is signed off: `make a1-signoff` on commit d542d86 gave SIGNOFF PASS for `cwe_a1` at the limits of
A0, with the frozen check showing the base layers, placement, pins and clock tree of A0, and every own
check on the A1 layout passed, the equivalence of the ECO netlist with the A1 RTL among them (record
r09). A fresh clone of commit 8e090c6, built from an empty folder, rebuilt both layouts identically and
gave the same verdict, with the record check passing. `signoff/pending` is empty and not present.

Closed: the specification, the RTL of every unit (frozen at commit b515711), the reference model and the
testbench (nine runs for A0 and eleven for A1, 100% of lines and 99.7% of branches, 29 of 30 and 18 of 20
mutants caught), the constraints of both modes, the flow from synthesis to GDS with the `clk` trunk up
the spine and the read flip-flops held at their SRAM pins, the A1 patch with its metal-only change and
ECO netlist, the hand-off views of both revisions and CI.

Open:

- The clip skip is built for the flag timing that the interface document states (`snap_clip` sampled
  with `snap_valid`). The down-converter owner's approval of that timing is not recorded here.
- The `clk` taps are balanced only as far as whole cells allow: their median arrivals lie within 43 ps
  of each other (run r08).
- Metal5 carries power straps only over the SRAMs, because the grid generator refused Metal5 straps over
  the whole core with the rails stacked to TopMetal1 (run r02).
- The A1 sign-off compares the layout with the ECO netlist rather than the resynthesized A1 RTL, against
  which 36 combiner registers stayed undecided (run r09); the ECO netlist is proven against the A1 RTL by
  the project's own equivalence check, and the sign-off's rtl check compares the layout with the A1 RTL.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's
lock, design, bench, coverage and mutation checks, the flow through placement with its constraint, macro
and supply gate, the equivalence check of the placed netlist against the RTL, the early sign-off of the
placed design, the floorplan and scan check, and the sign-off command's bench, coverage and mutation
checks of A1.

`make layout` builds through the GDS, its last stage repairing on the extracted layout, and `make views`
writes the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, one SDC for each mode) in
`build/views/`. `make signoff` rebuilds every result, runs the sign-off command and then the project's
own checks: the floorplan and scan check, the four-state check that no control output is unknown after
reset (`make xprop`), the shift through every scan chain of the routed netlist (`make scan-shift`), the
SRAM clocks against their read flip-flops (`make check-sram-clocks`), the sign-off feed points against
the routed straps (`make power-sources`) and the testbench at the other correlator widths
(`make bench-widths`).

`make a1-signoff` builds A1 from A0: it applies `eco/cwe_a1.patch` to a copy of the RTL, synthesizes it
to check that it maps, changes the A0 routed database with spares (`make a1-layout`), applies the same
edits to the A0 synthesized netlist (`make a1-eco-netlist`), writes A1's views in `build/a1/views/`
(with the spare-cell map and the list of spares that A1 uses), runs the sign-off command with
`signoff/cwe_a1.toml` and then the own checks on the A1 layout (`make a1-own-checks`).

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step that each runs. Open tools do the rest (OpenROAD for pictures,
KLayout for the GDS merge, ImageMagick for the small pictures in `runs/`). The block is flat, so flat
timing across levels does not apply.

`MAC_COUNT` sets the number of complex multiply-accumulators (2, 4 or 6). The trial synthesis of run r01
set the default to 2, the width nearest the 32,000-cell estimate. `make bench-widths` runs the testbench
at 4 and 6.
