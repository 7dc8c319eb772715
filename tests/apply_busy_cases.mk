# The run of tests/cases/apply_busy_bench.patch on the RTL of every revision, by the bench-case runner of
# tests/bench_cases.mk. Each revision's case takes the sources that its own targets patch, and a copy of the
# model under its own folder, so that C1's bench patch, which changes the model too, goes under the case.

APPLY_BUSY_DIR := build/bench-cases/apply-busy
APPLY_BUSY_PATCH := tests/cases/apply_busy_bench.patch
APPLY_BUSY_RUNS := +test=apply_busy_reset,+seed=15
APPLY_BUSY_PART_RUNS := +test=apply_busy_reset,+seed=15,+part=idle +test=apply_busy_reset,+seed=15,+part=transfer
APPLY_BUSY_UNMENDED_PATCH := tests/cases/apply_busy_unmended.patch
APPLY_BUSY_REVISIONS := a0 a1 b0 c0 c1 d0
APPLY_BUSY_REVISION ?= a0
APPLY_BUSY_NETLISTS ?=

# design description, source target and bench patches of each revision
APPLY_BUSY_JSON_a0 := design.json
APPLY_BUSY_JSON_a1 := $(A1_JSON)
APPLY_BUSY_JSON_b0 := $(B0_JSON)
APPLY_BUSY_JSON_c0 := c0/cwe_c0.json
APPLY_BUSY_JSON_c1 := c1/cwe_c1.json
APPLY_BUSY_JSON_d0 := d0/cwe_d0.json
APPLY_BUSY_SOURCES_a1 := a1-rtl
APPLY_BUSY_SOURCES_b0 := b0-rtl
APPLY_BUSY_SOURCES_c0 := b0-rtl
APPLY_BUSY_SOURCES_c1 := c1-rtl
APPLY_BUSY_SOURCES_d0 := d0-rtl
APPLY_BUSY_BENCH_PATCHES_c1 := eco/cwe_c1_bench.patch

.PHONY: apply-busy-case apply-busy-case-netlists apply-busy-case-bad $(addprefix apply-busy-case-,$(APPLY_BUSY_REVISIONS))

# $(call apply_busy_copy,FOLDER,DESIGN_FILE,BENCH_PATCHES): the model in FOLDER, the bench patches with the
# case last, and a design description whose bench names the copy of the model
define apply_busy_copy
rm -rf $(1)/model
mkdir -p $(1)/model
cp model/cwe_model_pkg.sv $(1)/model/
cat $(3) $(APPLY_BUSY_PATCH) > $(1)/bench.patch
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	d["bench"]["files"] = [sys.argv[2] + "/model/cwe_model_pkg.sv", "tb/cwe_tb.sv"]; \
	json.dump(d, open(sys.argv[2] + "/design.json", "w"), indent=2)' $(2) $(1)
endef

# $(call apply_busy_revision_copy,FOLDER,REVISION): the copies of one revision
apply_busy_revision_copy = $(call apply_busy_copy,$(1),$(APPLY_BUSY_JSON_$(2)),$(APPLY_BUSY_BENCH_PATCHES_$(2)))

# $(call apply_busy_case,FOLDER,RUNS,NETLISTS): the runs in FOLDER on its copies, then on NETLISTS
apply_busy_case = $(MAKE) --no-print-directory bench-cases DESIGN_FILE=$(1)/design.json BENCH_CASES_DIR=$(1) \
	BENCH_CASES_PATCH=$(1)/bench.patch BENCH_CASES_RUNS="$(2)" BENCH_CASES_NETLISTS="$(3)"

# one revision's RTL
$(addprefix apply-busy-case-,$(APPLY_BUSY_REVISIONS)): apply-busy-case-%: $(APPLY_BUSY_PATCH)
	$(if $(APPLY_BUSY_SOURCES_$*),$(MAKE) --no-print-directory $(APPLY_BUSY_SOURCES_$*))
	$(call apply_busy_revision_copy,$(APPLY_BUSY_DIR)/$*,$*)
	$(call apply_busy_case,$(APPLY_BUSY_DIR)/$*,$(APPLY_BUSY_RUNS),)

# every revision, each to its end
apply-busy-case: $(APPLY_BUSY_PATCH)
	@failed=""; \
	for name in $(APPLY_BUSY_REVISIONS); do \
	  $(MAKE) --no-print-directory apply-busy-case-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "apply-busy-case: FAIL on$$failed"; exit 1; fi; \
	echo "apply-busy-case: PASS on $(APPLY_BUSY_REVISIONS)"

# Netlists run with the bench of APPLY_BUSY_REVISION, after its RTL. The runner takes copies named by
# their paths, because a netlist that is a target of this Makefile would otherwise be made again from the
# copied sources, which the synthesis and layout stamps take for a change.
APPLY_BUSY_NETLIST_DIR = $(APPLY_BUSY_DIR)/$(APPLY_BUSY_REVISION)/netlists
APPLY_BUSY_NETLIST_COPIES = $(foreach netlist,$(APPLY_BUSY_NETLISTS),$(APPLY_BUSY_NETLIST_DIR)/$(subst /,_,$(netlist)))
apply-busy-case-netlists: $(APPLY_BUSY_PATCH)
	@test -n "$(strip $(APPLY_BUSY_NETLISTS))" || { echo "apply-busy-case-netlists: APPLY_BUSY_NETLISTS names no netlist"; exit 1; }
	@test -n "$(APPLY_BUSY_JSON_$(APPLY_BUSY_REVISION))" \
	  || { echo "apply-busy-case-netlists: no revision $(APPLY_BUSY_REVISION) among $(APPLY_BUSY_REVISIONS)"; exit 1; }
	@for netlist in $(APPLY_BUSY_NETLISTS); do \
	  test -f $$netlist || { echo "apply-busy-case-netlists: no netlist $$netlist"; exit 1; }; \
	done
	$(if $(APPLY_BUSY_SOURCES_$(APPLY_BUSY_REVISION)),$(MAKE) --no-print-directory $(APPLY_BUSY_SOURCES_$(APPLY_BUSY_REVISION)))
	$(call apply_busy_revision_copy,$(APPLY_BUSY_NETLIST_DIR),$(APPLY_BUSY_REVISION))
	for netlist in $(APPLY_BUSY_NETLISTS); do cp $$netlist $(APPLY_BUSY_NETLIST_DIR)/$$(echo $$netlist | tr / _) || exit 1; done
	$(call apply_busy_case,$(APPLY_BUSY_NETLIST_DIR),$(APPLY_BUSY_RUNS),$(APPLY_BUSY_NETLIST_COPIES))

# A0's RTL without the mend, on which each part alone must run to its end and fail on APPLY_BUSY
APPLY_BUSY_UNMENDED_DIR := $(APPLY_BUSY_DIR)/unmended
apply-busy-case-bad: $(APPLY_BUSY_PATCH) $(APPLY_BUSY_UNMENDED_PATCH)
	rm -rf $(APPLY_BUSY_UNMENDED_DIR)/src
	mkdir -p $(APPLY_BUSY_UNMENDED_DIR)/src
	cp -r rtl $(APPLY_BUSY_UNMENDED_DIR)/src/rtl
	patch -s -p1 -d $(APPLY_BUSY_UNMENDED_DIR)/src < $(APPLY_BUSY_UNMENDED_PATCH)
	! cmp -s rtl/cwe_ahb_regs.sv $(APPLY_BUSY_UNMENDED_DIR)/src/rtl/cwe_ahb_regs.sv
	python3 -c 'import json, os, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/src/rtl/" + os.path.basename(name) for name in d["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/unmended.json", "w"), indent=2)' $(APPLY_BUSY_UNMENDED_DIR)
	$(call apply_busy_copy,$(APPLY_BUSY_UNMENDED_DIR),$(APPLY_BUSY_UNMENDED_DIR)/unmended.json,)
	rm -f $(APPLY_BUSY_UNMENDED_DIR)/*.log
	@if $(call apply_busy_case,$(APPLY_BUSY_UNMENDED_DIR),$(APPLY_BUSY_PART_RUNS),) > $(APPLY_BUSY_UNMENDED_DIR)/cases.txt 2>&1; then \
	  echo "apply-busy-case-bad: FAIL, the case passes on the unmended RTL"; exit 1; \
	fi; \
	grep '^bench-cases' $(APPLY_BUSY_UNMENDED_DIR)/cases.txt; \
	missed=""; \
	for part in idle transfer; do \
	  log=$$(ls $(APPLY_BUSY_UNMENDED_DIR)/rtl*_part_$$part.log 2>/dev/null); \
	  pattern="tb: apply_busy_reset $$part [^:]*: APPLY_BUSY"; \
	  if [ -n "$$log" ] && tail -n 1 $$log | grep -qx 'BENCH FAIL' && grep -q "$$pattern" $$log; then \
	    echo "apply-busy-case-bad: the $$part part fails $$(grep -c "$$pattern" $$log) times, in $$log"; \
	    grep -o "$$pattern.*" $$log; \
	  else \
	    echo "apply-busy-case-bad: the $$part part does not end in an APPLY_BUSY failure, see $${log:-$(APPLY_BUSY_UNMENDED_DIR)/cases.txt}"; \
	    missed="$$missed $$part"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "apply-busy-case-bad: FAIL, missed by$$missed"; exit 1; fi; \
	echo "apply-busy-case-bad: PASS, the idle and the transfer part each fail on APPLY_BUSY on the unmended RTL"
