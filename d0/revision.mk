# Revision D0: C0 with clock gating for power, in C0's outline, pins and straps. It reads C0's sources with
# d0/cwe_d0.patch, A0's mode constraints, C0's layout settings and then its own, and every stage writes
# under build/d0.
DESIGN_FILE := d0/cwe_d0.json
SIGNOFF_CONFIG := signoff/cwe_d0.toml
SIGNOFF_OUT := build/signoff/cwe_d0
SYNTH_DIR := build/d0/synth
SYNTH_SDC := constraints/cwe_func.sdc
SYNTH_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PNR_DIR := build/d0/pnr
PNR_REVISION_SETTINGS := flow/settings_c0.tcl flow/settings_d0.tcl
LINT_DIR := build/d0/lint
BENCH_DIR := build/d0/bench
REF_DIR := build/d0/ref
VERIF_DIR := build/d0/verif
CI_DIR := build/d0/ci
EQUIV_DIR := build/d0/equiv
EARLY_OUT := build/signoff-early-d0
BENCH_CASES_DIR := build/bench-cases/d0
POWER_TOML := signoff/cwe_c0_outline.toml
SIGNOFF_PARASITICS := build/signoff/cwe_d0/parasitics
# the sizing recovery after the repair of the routed layout, at the margin that flow/settings_d0.tcl gives
POWER_RECOVERY := 1
# D0's spares take about 2.5% of the routed cell area, at which a copy without a fifth of the groups still
# holds 2%, so its bad copy lacks the groups numbered 0, 1, 5, 6, 10, 11 and so on, two fifths of them.
SPARE_SHARE_TAKEN := 0156
SPARE_SHARE_TAKEN_PART := two fifths
