SHELL := /bin/bash

# the kit and the open flow's platform data, where the machine keeps them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
.DELETE_ON_ERROR:
.PHONY: all rtl lint bench synth ref floorplan place picture ci ci-signoff ci-flow equiv equiv-routed early check-floorplan signoff views clean FORCE

all: synth

# A make given REVISION reads that revision's description (c0/revision.mk for C0), which sets every path
# and setting that differs from A0's before the defaults below.
ifdef REVISION
include $(REVISION)/revision.mk
endif

# design description; revision A1 names its own (eco/cwe_a1.json)
# One interpreter reads it and prints the assignments, joined by %%, for make to evaluate. Every CI step
# starts several makes, and a read of its own for each value took 0.2 s.
DESIGN_FILE ?= design.json
define newline


endef
DESIGN_VALUES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); bench = d["bench"]; \
	print("%%".join([ \
	"TOP := " + d["top"], \
	"RTL_FILES := " + " ".join(d["files"]), \
	"BENCH_TOP := " + bench["top"], \
	"BENCH_FILES := " + " ".join(bench["files"]), \
	"BENCH_RUNS := " + " ".join(run.replace(" ", ",") for run in bench["plusargs"]), \
	"BENCH_DEFINES := " + " ".join("-D" + name for name in bench.get("defines", [])), \
	"CLK_PERIOD := " + str(d["clocks"][0]["period_ns"])]))')
$(eval $(subst %%,$(newline),$(DESIGN_VALUES)))
RTL_INCLUDES := $(wildcard rtl/*.svh)
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/cwe_func.sdc
SHIFT_SDC := constraints/cwe_shift.sdc
SIGNOFF_CONFIG ?= signoff/cwe.toml

include tools/tools.mk
include tests/mutants.mk

# A stage reruns when the content of its inputs or its settings change, not when a file is only touched:
# its stamp holds their hashes and is rewritten only when they differ. The new stamp is written under the
# shell's process number, so that makes of two revisions that share a stage can check it side by side.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef
FORCE:

# lint
LINT_DIR ?= build/rtl
lint rtl: $(LINT_DIR)/lint.txt
$(eval $(call stamp,$(LINT_DIR)/inputs.sha256,$(RTL_FILES) $(RTL_INCLUDES) tools/lint_cells.v,$(TOOL_VERSIONS)))
$(LINT_DIR)/lint.txt: $(LINT_DIR)/inputs.sha256
	$(call lint_rtl,$@.tmp)
	mv $@.tmp $@

# testbench runs
BENCH_DIR ?= build/bench
bench: $(BENCH_DIR)/passed
$(eval $(call stamp,$(BENCH_DIR)/inputs.sha256,$(RTL_FILES) $(RTL_INCLUDES) $(BENCH_FILES),$(BENCH_RUNS) $(BENCH_DEFINES) $(TOOL_VERSIONS)))
$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.sha256
	rm -f $@
	for run in $(BENCH_RUNS); do \
	  plusargs="$${run//,/ } +period_ns=$(CLK_PERIOD)"; \
	  name=$$(echo "$$run" | tr -c 'A-Za-z0-9_\n' _); \
	  echo "bench $$plusargs"; \
	  $(call simulate,$(BENCH_DIR)/$$name.log,$$plusargs,1) || exit 1; \
	done
	touch $@

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_DEFINES := $(if $(MAC_COUNT),CWE_MAC_COUNT=$(MAC_COUNT),-)
SYNTH_NETLIST := $(SYNTH_DIR)/cwe_synth.v
SYNTH_SDC ?=
SYNTH_CELL_LIB ?=
synth: $(SYNTH_NETLIST)
$(eval $(call stamp,$(SYNTH_DIR)/inputs.sha256,$(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) $(SYNTH_CELL_LIB) tools/synth.tcl,$(SYNTH_DEFINES) $(TOOL_VERSIONS)))
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DEFINES))

# layout stages, which name the placed design (PLACED_DESIGN, PLACED_NETLIST, LEGAL_PLACEMENT)
include flow/flow.mk
include flow/views.mk
include eco/a1.mk
include b0/b0.mk
include c0/c0.mk
include c1/c1.mk
include d0/d0.mk
include tests/formal/d0_units.mk
include tests/bench_cases.mk
include tests/d0_bench_cases.mk
include tests/apply_busy_cases.mk

# the flow through placement, held to the constraints, macro rules and supply connections
CI_DIR ?= build/ci
ci-flow: $(CI_DIR)/flow_checks.passed
$(eval $(call stamp,$(CI_DIR)/inputs.sha256,$(PLACED_DESIGN) $(SDC_FILES) tools/flow_checks.tcl,$(LEGAL_PLACEMENT) $(TOOL_VERSIONS)))
$(CI_DIR)/flow_checks.passed: $(CI_DIR)/inputs.sha256
	rm -f $@
	CHECK_LEGAL=$(LEGAL_PLACEMENT) $(call flow_checks,$(PLACED_DESIGN),$(FUNC_SDC),func,$(CI_DIR)/flow_checks_func.log)
	CHECK_LEGAL=$(LEGAL_PLACEMENT) $(call flow_checks,$(PLACED_DESIGN),$(SHIFT_SDC),shift,$(CI_DIR)/flow_checks_shift.log)
	touch $@

# equivalence of the placed netlist with the RTL
REF_DIR ?= build/ref
ref: $(REF_DIR)/cwe_ref.v
$(eval $(call stamp,$(REF_DIR)/inputs.sha256,$(RTL_FILES) $(RTL_INCLUDES),$(TOOL_VERSIONS)))
$(REF_DIR)/cwe_ref.v: $(REF_DIR)/inputs.sha256
	$(call reference,$@)

EQUIV_DIR ?= build/equiv
equiv: $(EQUIV_DIR)/passed
$(eval $(call stamp,$(EQUIV_DIR)/inputs.sha256,$(REF_DIR)/cwe_ref.v $(PLACED_NETLIST) tools/equiv.tcl,$(TOOL_VERSIONS)))
$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	rm -f $@
	$(call equivalence,$(EQUIV_DIR)/work,$(REF_DIR)/cwe_ref.v,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

# equivalence of the routed netlist with the RTL
equiv-routed: $(EQUIV_DIR)/routed.passed
$(eval $(call stamp,$(EQUIV_DIR)/routed.inputs,$(REF_DIR)/cwe_ref.v $(PNR_DIR)/final.v tools/equiv.tcl,$(TOOL_VERSIONS)))
$(EQUIV_DIR)/routed.passed: $(EQUIV_DIR)/routed.inputs $(SYNTH_NETLIST)
	rm -f $@
	$(call equivalence,$(EQUIV_DIR)/routed,$(REF_DIR)/cwe_ref.v,$(PNR_DIR)/final.v,$(SYNTH_DIR)/stages)
	touch $@

# constraints and taps of the placed design, by the sign-off command
EARLY_OUT ?= build/signoff-early
early: $(PLACED_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DESIGN) --out $(EARLY_OUT)

# the testbench at the other correlator widths, which synthesis also accepts
.PHONY: bench-widths
bench-widths: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/widths
	for width in 4 6; do \
	  for run in $(BENCH_RUNS); do \
	    plusargs="-DCWE_MAC_COUNT=$$width $${run//,/ } +period_ns=$(CLK_PERIOD)"; \
	    name=mac$${width}_$$(echo "$$run" | tr -c 'A-Za-z0-9_\n' _); \
	    echo "bench MAC_COUNT=$$width $$run"; \
	    $(call simulate,$(BENCH_DIR)/widths/$$name.log,$$plusargs,1) || exit 1; \
	  done; \
	done

# surviving mutants of the sign-off command, each proven equal to the RTL from reset on a patched copy
# MUTANT_UNIT_n proves mutant n on that module alone, which covers every use of the module in the block.
MUTANT_DIR ?= build/mutant-proofs
MUTANT_PATCHES ?= $(sort $(wildcard tests/cases/mutants/[0-9]*.patch))
MUTANT_UNIT_91 ?= cwe_power_iter
MUTANT_JOBS = $(foreach patch,$(MUTANT_PATCHES),$(patch):$(or $(MUTANT_UNIT_$(basename $(notdir $(patch)))),$(TOP)))
.PHONY: mutant-proofs
mutant-proofs: $(RTL_FILES) $(MUTANT_PATCHES)
	@test -n "$(MUTANT_PATCHES)" || { echo "mutant-proofs: no patch in tests/cases/mutants"; exit 1; }
	@open=""; \
	for job in $(MUTANT_JOBS); do \
	  patch=$${job%%:*}; top=$${job##*:}; name=$$(basename $$patch .patch); copy=$(MUTANT_DIR)/$$name/src; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl || exit 1; \
	  patch -s -p1 -d $$copy < $$patch || { echo "mutant $$name: the patch does not apply"; exit 1; }; \
	  $(call mutant_equivalence,$(MUTANT_DIR)/$$name/proof,$$name,$$top,$$copy); \
	  case $$? in 0) ;; 1) open="$$open $$name(not equivalent)";; *) open="$$open $$name(undecided)";; esac; \
	done; \
	if [ -n "$$open" ]; then echo "mutant-proofs: not proven:$$open"; exit 1; fi; \
	echo "mutant-proofs: every mutant proven"

# control outputs in four states after reset, on the RTL and the synthesized netlist
.PHONY: xprop scan-shift
XPROP_NETLISTS ?= $(SYNTH_NETLIST)
XPROP_RTL_FILES ?= $(RTL_FILES)
VERIF_DIR ?= build/verif
xprop: $(XPROP_NETLISTS)
	@mkdir -p $(VERIF_DIR)/xprop
	$(call four_state,$(VERIF_DIR)/xprop/rtl.log,xprop_tb,-I rtl $(XPROP_RTL_FILES) tests/xprop_tb.sv,XPROP PASS)
	for netlist in $(XPROP_NETLISTS); do \
	  log=$(VERIF_DIR)/xprop/$$(basename $$netlist .v).log; \
	  $(call four_state,$$log,xprop_tb,$$netlist tests/xprop_tb.sv,XPROP PASS) || exit 1; \
	done

# a shift through every chain of the stitched netlist, each of the length that the chain list gives
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.csv
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(VERIF_DIR)/scan_shift
	awk -F, 'NR > 1 {n[$$1]++} END {for (c = 0; c < 8; c++) printf "+length%d=%d\n", c, n[c]}' $(SCAN_CHAINS) \
	  > $(VERIF_DIR)/scan_shift/lengths.f
	$(call four_state,$(VERIF_DIR)/scan_shift/shift.log,scan_shift_tb,$(SCAN_NETLIST) tests/scan_shift_tb.sv -f $(VERIF_DIR)/scan_shift/lengths.f,SCAN SHIFT PASS)

# continuous integration
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci

CI_STEPS := ci-signoff ci-flow equiv early check-floorplan floorplan-bad-band bench-cases-placed bench-cases-bad-netlist \
	dropin-bad-cases a1-ci-signoff b0-ci-signoff b0-ci-flow b0-equiv b0-early b0-check-floorplan b0-bench-cases-placed \
	c0-ci-flow c0-equiv c0-early c0-check-floorplan c0-floorplan-bad-outline c0-spare-reach-bad c1-ci-signoff \
	d0-ci-signoff d0-ci-flow d0-equiv d0-early d0-check-floorplan d0-bench-cases-mutant apply-busy-case apply-busy-case-bad
# The B0 steps after b0-ci-flow take b0-place as made (-o, which sub-makes do not inherit). Their targets
# would first run b0-synth and b0-place, two makes that check synthesis and placement, which the B0 make
# of each target checks again through its own prerequisites.
CI_PLACED_B0 := b0-equiv b0-early b0-check-floorplan b0-bench-cases-placed
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  case " $(CI_PLACED_B0) " in *" $$step "*) options="-o b0-place";; *) options="";; esac; \
	  if $(MAKE) --no-print-directory $$options $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	  echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# hand-off views and the full sign-off run
views: $(VIEW_FILES)
	@test -n "$(VIEW_FILES)" || { echo "views: the layout flow names no hand-off views (VIEW_FILES)"; exit 1; }

# The whole sign-off of the six revisions: A0, A1 by its change script on A0's routed database, B0, C0,
# C1 by its change script on C0's routed database, and D0, each by the sign-off command and then the
# project's own checks. The rules and the patched sources that every layout reads are made first. The
# layouts and views are then built in two makes side by side, A0, A1 and B0 in one and C0, C1 and D0 in the
# other, whose stages write to folders of their own. The runs of the sign-off command go after them,
# SIGNOFF_JOBS at once, and each further run starts when one ends. They are called directly, not as make
# targets, because makes at once would rewrite the stamps of the stages that A0, A1 and B0 share. Every
# step runs, the machine's peak memory is logged, and the target fails if any step failed. Because the
# recipe calls $(MAKE), make -n runs it for real: never use it to preview this target.
SIGNOFF_OUT ?= build/signoff/cwe
SIGNOFF_FLAGS ?=
# Four runs at once peaked at 45,257 MB of the machine's 48,327 MB in r25. Where the peak that the last
# run logged (build/signoff/memory_mb.log) came within 2 GB of the machine's memory, give SIGNOFF_JOBS=3.
SIGNOFF_JOBS ?= 4
SIGNOFF_A0 = signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
SIGNOFF_A1 = signoff run $(A1_SIGNOFF_CONFIG) --out $(A1_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
SIGNOFF_B0 = signoff run $(B0_SIGNOFF_CONFIG) --out $(B0_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
SIGNOFF_C0 = $(C0_MAKE) signoff-run
SIGNOFF_C1 = $(C1_MAKE) signoff-run
SIGNOFF_D0 = $(D0_MAKE) signoff-run
SIGNOFF_RUNS := cwe cwe_a1 cwe_b0 cwe_c0 cwe_c1 cwe_d0
SIGNOFF_CHECKS := own-checks-a0 own-checks-a1 own-checks-b0 own-checks-c0 own-checks-c1 own-checks-d0
.PHONY: $(SIGNOFF_CHECKS) signoff-run
signoff:
	@echo "signoff: the extraction rules and the patched sources"; \
	$(MAKE) --no-print-directory rules b0-rtl c1-sources d0-rtl || { echo "signoff: the build failed"; exit 1; }; \
	mkdir -p build/signoff; passed=0; failed=0; \
	( while sleep 10; do free -m | awk '/^Mem:/ {print $$3}'; done ) > build/signoff/memory_mb.log & sampler=$$!; \
	echo "signoff: every layout and its views, A0, A1 and B0 beside C0, C1 and D0, logs in build/signoff"; \
	$(MAKE) --no-print-directory layout a1-layout a1-synth a1-eco-netlist b0-layout $(VIEWS_DIR)/a0/checks.passed a1-views b0-views \
	  > build/signoff/build_a0_a1_b0.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory c0-layout c0-views c1-layout c1-eco-netlist c1-views d0-layout d0-views \
	  > build/signoff/build_c0_c1_d0.log 2>&1 & second=$$!; \
	built=1; \
	for build in "build_a0_a1_b0 $$first" "build_c0_c1_d0 $$second"; do \
	  set -- $$build; \
	  wait $$2 || { built=0; echo "signoff: the build of $$1 failed"; tail -n 30 build/signoff/$$1.log; }; \
	done; \
	[ $$built -eq 1 ] || { kill $$sampler; exit 1; }; \
	echo "signoff: cwe, cwe_a1, cwe_b0, cwe_c0, cwe_c1 and cwe_d0, $(SIGNOFF_JOBS) at once, logs in build/signoff"; \
	declare -A runs; \
	for name in $(SIGNOFF_RUNS); do \
	  while [ $$(jobs -pr | grep -vx $$sampler | wc -l) -ge $(SIGNOFF_JOBS) ]; do wait -n; done; \
	  echo "signoff: $$name started at $$(date +%H:%M:%S)"; \
	  case $$name in \
	    cwe) $(SIGNOFF_A0) > build/signoff/$$name.log 2>&1 & ;; \
	    cwe_a1) $(SIGNOFF_A1) > build/signoff/$$name.log 2>&1 & ;; \
	    cwe_b0) $(SIGNOFF_B0) > build/signoff/$$name.log 2>&1 & ;; \
	    cwe_c0) $(SIGNOFF_C0) > build/signoff/$$name.log 2>&1 & ;; \
	    cwe_c1) $(SIGNOFF_C1) > build/signoff/$$name.log 2>&1 & ;; \
	    cwe_d0) $(SIGNOFF_D0) > build/signoff/$$name.log 2>&1 & ;; \
	  esac; \
	  runs[$$name]=$$!; \
	done; \
	for name in $(SIGNOFF_RUNS); do \
	  if wait $${runs[$$name]}; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$name failed"; fi; \
	  grep -E "^(PASS|FAIL|N/A|SIGNOFF)" build/signoff/$$name.log; \
	done; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	kill $$sampler; \
	echo "signoff: peak memory in use $$(sort -n build/signoff/memory_mb.log | tail -n 1) MB of $$(free -m | awk '/^Mem:/ {print $$2}') MB"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the sign-off command on the revision that the make describes
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff-a0: layout views
	$(SIGNOFF_A0)

own-checks-a0: own-checks-layout
	$(MAKE) --no-print-directory spare-share-bad
	$(MAKE) --no-print-directory apply-busy-case-netlists APPLY_BUSY_REVISION=a0 APPLY_BUSY_NETLISTS=$(PNR_DIR)/final.v

# the project's own checks of a routed layout, on the parasitics of its sign-off run
.PHONY: own-checks-layout
own-checks-layout: layout
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory spare-share
	$(MAKE) --no-print-directory xprop XPROP_NETLISTS="$(SYNTH_NETLIST) $(PNR_DIR)/final.v"
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PNR_DIR)/final.v
	$(MAKE) --no-print-directory check-sram-clocks SIGNOFF_PARASITICS=$(SIGNOFF_OUT)/parasitics
	$(MAKE) --no-print-directory power-sources
	$(MAKE) --no-print-directory bench-widths

signoff-a1: a1-layout a1-synth a1-eco-netlist a1-views
	$(SIGNOFF_A1)

own-checks-a1: a1-own-checks

own-checks-b0: b0-own-checks
	$(MAKE) --no-print-directory b0-dropin
	$(MAKE) --no-print-directory b0-bench-cases-routed
	$(MAKE) --no-print-directory apply-busy-case-netlists APPLY_BUSY_REVISION=b0 APPLY_BUSY_NETLISTS=build/b0/pnr/final.v

signoff-b0: b0-layout b0-views
	$(SIGNOFF_B0)

own-checks-c0: b0-rtl
	$(C0_MAKE) own-checks-layout
	$(C0_MAKE) floorplan-bad-outline
	$(C0_MAKE) equiv-routed
	$(C0_MAKE) spare-reach
	$(MAKE) --no-print-directory apply-busy-case-netlists APPLY_BUSY_REVISION=c0 APPLY_BUSY_NETLISTS=build/c0/pnr/final.v

# The own checks of C1 run in makes that read its description, with C0's scan chains, since the change keeps
# them, and end with the comparison of C1's abstract, straps and outline with C0's.
own-checks-c1: c1-sources
	$(MAKE) --no-print-directory c1-equiv
	$(C1_MAKE) spare-share
	$(C1_MAKE) xprop XPROP_NETLISTS="$(C1_DIR)/eco/cwe_eco.v $(C1_DIR)/pnr/final.v"
	$(C1_MAKE) scan-shift SCAN_NETLIST=$(C1_DIR)/pnr/final.v SCAN_CHAINS=build/c0/pnr/scan_chains.csv
	$(C1_MAKE) check-sram-clocks
	$(C1_MAKE) power-sources
	$(C1_MAKE) eco-paths
	$(C1_MAKE) spare-hops
	$(C1_MAKE) spare-hops-bad
	$(C1_MAKE) bench-netlists
	$(C1_MAKE) clip-timing-swap
	$(C1_MAKE) eco-stop-fanout-bad eco-stop-moved-bad clip-timing-swap-bad
	python3 scripts/check_dropin.py --reference-lef $(VIEWS_DIR)/c0/$(TOP).lef --lef $(VIEWS_DIR)/c1/$(TOP).lef \
	  --reference-def build/c0/pnr/final.def --def $(C1_DIR)/pnr/final.def
	$(MAKE) --no-print-directory apply-busy-case-netlists APPLY_BUSY_REVISION=c1 APPLY_BUSY_NETLISTS=$(C1_DIR)/pnr/final.v

signoff-c1: c1-layout c1-eco-netlist c1-views
	$(SIGNOFF_C1)

signoff-c0: b0-rtl
	$(C0_MAKE) layout $(VIEWS_DIR)/c0/checks.passed
	$(SIGNOFF_C0)

signoff-d0: d0-rtl
	$(D0_MAKE) layout $(VIEWS_DIR)/d0/checks.passed
	$(SIGNOFF_D0)

clean:
	rm -rf build/rtl build/bench build/synth build/ref build/equiv build/ci build/signoff-ci build/signoff-early $(PNR_DIR) build/a1 build/signoff-ci-a1 $(VIEWS_DIR) $(RULES_DIR) \
	  build/b0 build/signoff-ci-b0 build/signoff-early-b0 build/bench-cases build/mutant-methods \
	  build/c0 build/signoff-early-c0 build/c1 build/signoff-ci-c1 build/d0 build/signoff-ci-d0 build/signoff-early-d0
