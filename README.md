# Culion-CWE

Culion-CWE is the combining-weight engine of one 16-dish subarray of an array telemetry receiver. It
delays each of 16 complex 8-bit antenna streams to align them, accumulates their 16 x 16 Hermitian
covariance, finds its principal eigenvector by power iteration and combines the aligned streams with the
conjugate weights into one 16-bit complex output every 8 cycles. It is one flat block, `cwe`, in IHP
SG13G2 at 136 MHz, with about 38,000 cells and eight 64 x 64 SRAMs, configured over a 32-bit AHB-Lite
slave on an asynchronous 100 MHz fabric clock. This is revision A0, with spare cells for the metal-only
respin A1.

![routed layout](runs/img/r08_routed.png)

The specification, the interface and the review table are in `doc/`, the run records in `runs/`.

## Targets and results

The figures come from the sign-off run of commit bc024bb (record r08) unless the row names another run.
Later commits change documents and restructure the tap balance of the clock-tree stage without changing
the layout: stages 9 to 12 rebuilt from the same placement give an identical routed DEF and netlist.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner (1.08 V, 125 C), 5% OCV, 0.22 / 0.30 ns uncertainty | at least 0 | +0.609 ns | r08 |
| hold slack, slow and fast corners, 50 ps uncertainty | at least 0 | +0.092 ns | r08 |
| port budgets (snap 3.3 ns in, out 3.7 ns, AHB 4.5 ns each way) | as stated | met, no port register over its skew bound | r08 |
| static IR drop per rail | 3% | VDD 0.11%, VSS 0.10% | r08 |
| DRC (kit deck, main and extra rules) and LVS | clean | 0 markers, LVS clean | r08 |
| output interval | 8 cycles | 8 cycles | bench `+test=workload` |
| latency at delay 0 | 17 cycles | 14 cycles | bench `+test=workload` |
| weights converge on the stronger source | yes | correlation 0.997 with its steering vector | bench `+test=workload` |
| cells | about 32,000, ceiling 64,000 | 38,122 (36,001 without buffers and ties) | r08 |
| placed utilization before repair and the clock tree | 48% | 48.58% | r08 |
| spare cells | at least 2% of cell area | 2.24% | r08 |
| power on the workload (typical corner) | none set | 64.6 mW | r08 |

## Status

A0 is signed off: `make signoff` on commit bc024bb gave SIGNOFF PASS at the block's only level, `cwe`,
and every own check passed (record r08). A fresh clone of the record's commit, built from an empty
folder, gave the same verdict, an identical routed layout and figures that pass the record check.
`signoff/pending` is therefore empty and not present.

Closed: the specification, the RTL of every unit (frozen at commit b515711), the reference model and the
testbench (nine runs, 100% of lines and 99.7% of branches, 29 of 30 and 18 of 20 mutants caught), the
constraints of both modes, the flow from synthesis to GDS with the `clk` trunk up the spine and the read
flip-flops held at their SRAM pins, the hand-off views and CI.

Open:

- The `clk` taps are balanced only as far as whole cells allow: their median arrivals lie within 43 ps
  of each other (run r08).
- Metal5 carries power straps only over the SRAMs, because the grid generator refused Metal5 straps over
  the whole core with the rails stacked to TopMetal1 (run r02).
- Revision A1 (the clip skip and the sticky saturation bit) is not started.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's
lock, design, bench, coverage and mutation checks, the flow through placement with its constraint, macro
and supply gate, the equivalence check of the placed netlist against the RTL, the early sign-off of the
placed design and the floorplan and scan check.

`make layout` builds through the GDS, its last stage repairing on the extracted layout, and `make views`
writes the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, one SDC for each mode) in
`build/views/`. `make signoff` rebuilds every result, runs the sign-off command and then the project's
own checks: the floorplan and scan check, the four-state check that no control output is unknown after
reset (`make xprop`), the shift through every scan chain of the routed netlist (`make scan-shift`), the
SRAM clocks against their read flip-flops (`make check-sram-clocks`), the sign-off feed points against
the routed straps (`make power-sources`) and the testbench at the other correlator widths
(`make bench-widths`).

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step that each runs. Open tools do the rest (OpenROAD for pictures,
KLayout for the GDS merge, ImageMagick for the small pictures in `runs/`). The block is flat, so flat
timing across levels does not apply.

`MAC_COUNT` sets the number of complex multiply-accumulators (2, 4 or 6). The trial synthesis of run r01
set the default to 2, the width nearest the 32,000-cell estimate. `make bench-widths` runs the testbench
at 4 and 6.
