# Revision C1: C0 with the clip bit sampled one cycle after snap_valid, a metal-only change of C0's routed
# database. Its sources are C0's with eco/cwe_c1.patch, its bench and model take eco/cwe_c1_bench.patch,
# and every stage writes under build/c1.
DESIGN_FILE := c1/cwe_c1.json
SIGNOFF_CONFIG := signoff/cwe_c1.toml
SIGNOFF_OUT := build/signoff/cwe_c1
# C1 is not synthesized: its netlist is C0's synthesized netlist with the change, written beside the hints of
# C0's synthesis under build/c1/eco. A make of C1 must never name C0's synthesis folder as its own, because
# its stamp there would see the C1 sources and synthesize them over C0's netlist.
SYNTH_DIR := build/c1/eco
PNR_REVISION_SETTINGS := flow/settings_c0.tcl
POWER_TOML := signoff/cwe_c0_outline.toml
PNR_DIR := build/c1/pnr
LINT_DIR := build/c1/lint
BENCH_DIR := build/c1/bench/runs
REF_DIR := build/c1/ref
VERIF_DIR := build/c1/verif
EQUIV_DIR := build/c1/equiv
SIGNOFF_PARASITICS := build/signoff/cwe_c1/parasitics
LAYOUT_FLOW := change
SPARE_SHARE_USED := build/c1/pnr/eco_c1.csv
