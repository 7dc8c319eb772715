# Revision C1: C0 with the clip bit sampled one cycle after snap_valid, a metal-only change of C0's routed
# database. Its sources are C0's with eco/cwe_c1.patch, its bench and model take eco/cwe_c1_bench.patch,
# and every stage writes under build/c1.
DESIGN_FILE := c1/cwe_c1.json
SIGNOFF_CONFIG := signoff/cwe_c1.toml
SIGNOFF_OUT := build/signoff/cwe_c1
SYNTH_DIR := build/c0/synth
PNR_DIR := build/c1/pnr
LINT_DIR := build/c1/lint
BENCH_DIR := build/c1/bench/runs
REF_DIR := build/c1/ref
VERIF_DIR := build/c1/verif
EQUIV_DIR := build/c1/equiv
SIGNOFF_PARASITICS := build/signoff/cwe_c1/parasitics
LAYOUT_FLOW := change
