# Revision A1: the A0 RTL with eco/cwe_a1.patch, its lint, bench and synthesis, and the metal-only change of
# the A0 routed database by flow/eco_a1.tcl. Each step of A1 reads the A0 results and never writes them.

.PHONY: a1-rtl a1-lint a1-bench a1-synth a1-layout a1-views a1-signoff a1-ci-signoff a1-xprop a1-scan-shift

A1_DIR := build/a1
A1_JSON := eco/cwe_a1.json
A1_SIGNOFF_CONFIG := signoff/cwe_a1.toml
A1_PNR_DIR := $(A1_DIR)/pnr
A1_SYNTH_NETLIST := $(A1_DIR)/synth/cwe_synth.v
A0_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
A1_MAKE = $(MAKE) --no-print-directory DESIGN_FILE=$(A1_JSON)

# the patched sources
a1-rtl: $(A1_DIR)/src/applied
$(eval $(call stamp,$(A1_DIR)/src.inputs,$(A0_RTL_FILES) $(RTL_INCLUDES) eco/cwe_a1.patch,))
$(A1_DIR)/src/applied: $(A1_DIR)/src.inputs
	rm -rf $(A1_DIR)/src
	mkdir -p $(A1_DIR)/src
	cp -r rtl $(A1_DIR)/src/rtl
	patch -s -p1 -d $(A1_DIR)/src < eco/cwe_a1.patch
	touch $@

a1-lint: a1-rtl
	$(A1_MAKE) LINT_DIR=$(A1_DIR)/lint lint

a1-bench: a1-rtl
	$(A1_MAKE) BENCH_DIR=$(A1_DIR)/bench bench

a1-synth: a1-rtl
	$(A1_MAKE) SYNTH_DIR=$(A1_DIR)/synth synth

# the bench, coverage and mutants of A1 by the sign-off command, for CI
a1-ci-signoff: a1-rtl
	signoff run $(A1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci-a1
