# Revision A1: the A0 RTL with eco/cwe_a1.patch, its lint, bench and synthesis, and the metal-only change of
# the A0 routed database by flow/eco_a1.tcl. Each step of A1 reads the A0 results and never writes them.

.PHONY: a1-rtl a1-lint a1-bench a1-synth a1-layout a1-views a1-signoff a1-ci-signoff a1-picture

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

# the metal-only change of the A0 routed database
A1_PNR_ENV = PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SHIFT_SDC=$(PNR_SHIFT_SDC) PNR_OUT=$(A1_PNR_DIR) \
	PNR_ROUTER_OPTIONS=$(ROUTER_OPTIONS) PNR_RULES_DIR=$(RULES_DIR) A1_BASE=$(PNR_DIR)
$(eval $(call stamp,$(A1_PNR_DIR)/eco.inputs,flow/eco_a1.tcl flow/eco_a1_patch.tcl flow/timing.tcl flow/spare_map.tcl $(STAGE_SETTINGS) $(ROUTER_OPTIONS) \
	$(PNR_DIR)/final.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(A1_PNR_DIR)/final.odb: $(A1_PNR_DIR)/eco.inputs
	$(A1_PNR_ENV) $(PNR) flow/eco_a1.tcl > $(A1_PNR_DIR)/eco.log 2>&1 || { tail -n 30 $(A1_PNR_DIR)/eco.log; exit 1; }
$(A1_PNR_DIR)/final.def $(A1_PNR_DIR)/final.v $(A1_PNR_DIR)/eco_a1.csv $(A1_PNR_DIR)/spares.csv $(A1_PNR_DIR)/final_slack.csv: $(A1_PNR_DIR)/final.odb
	@test -f $@

$(eval $(call stamp,$(A1_PNR_DIR)/final_gds.inputs,flow/gds.py $(A1_PNR_DIR)/final.def,$(KLAYOUT_VERSION)))
$(A1_PNR_DIR)/final.gds: $(A1_PNR_DIR)/final_gds.inputs
	klayout -b -r flow/gds.py -rd def_file=$(A1_PNR_DIR)/final.def -rd gds_file=$@ > $(A1_PNR_DIR)/final_gds.log 2>&1 \
	  || { tail -n 20 $(A1_PNR_DIR)/final_gds.log; exit 1; }

a1-layout: $(A1_PNR_DIR)/final.gds

# the A0 synthesized netlist with the same patch, named as the layout's spares, for the equivalence of
# the A1 layout; its own equivalence with the A1 RTL is proven by make a1-equiv
A1_ECO_NETLIST := $(A1_DIR)/eco/cwe_eco.v
$(eval $(call stamp,$(A1_DIR)/eco/netlist.inputs,flow/eco_a1_netlist.tcl flow/eco_a1_patch.tcl $(STAGE_SETTINGS) \
	$(SYNTH_NETLIST) $(A1_PNR_DIR)/eco_a1.csv,$(TOOL_VERSIONS)))
$(A1_ECO_NETLIST): $(A1_DIR)/eco/netlist.inputs
	$(A1_PNR_ENV) A1_NETLIST_BASE=$(SYNTH_NETLIST) A1_RECORD=$(A1_PNR_DIR)/eco_a1.csv A1_NETLIST_OUT=$@ \
	  $(PNR) flow/eco_a1_netlist.tcl > $(A1_DIR)/eco/netlist.log 2>&1 || { tail -n 30 $(A1_DIR)/eco/netlist.log; exit 1; }

.PHONY: a1-eco-netlist a1-equiv
a1-eco-netlist: $(A1_ECO_NETLIST)

a1-equiv: a1-rtl $(A1_ECO_NETLIST)
	$(A1_MAKE) ref REF_DIR=$(A1_DIR)/ref
	$(call equivalence,$(A1_DIR)/equiv/work,$(A1_DIR)/ref/cwe_ref.v,$(A1_ECO_NETLIST),$(SYNTH_DIR)/stages)

# hand-off views of A1, with the list of spares that A1 takes
A1_VIEW_SOURCE ?= $(A1_PNR_DIR)
$(eval $(call revision_views,$(VIEWS_DIR)/a1,$(A1_VIEW_SOURCE)))
VIEW_FILES += $(VIEWS_DIR)/a1/$(TOP)_spares_used.csv
$(eval $(call stamp,$(VIEWS_DIR)/a1/spares_used.inputs,$(A1_VIEW_SOURCE)/eco_a1.csv,))
$(VIEWS_DIR)/a1/$(TOP)_spares_used.csv: $(VIEWS_DIR)/a1/spares_used.inputs
	cp $(A1_VIEW_SOURCE)/eco_a1.csv $@
a1-views: $(VIEWS_DIR)/a1/checks.passed $(VIEWS_DIR)/a1/$(TOP)_spares_used.csv

# the whole sign-off of A1 at the limits of A0, then the project's own checks on the A1 layout
A1_SIGNOFF_OUT := build/signoff/cwe_a1
a1-signoff:
	$(MAKE) --no-print-directory signoff-a1
	$(MAKE) --no-print-directory own-checks-a1

# The own checks of A1 run in makes that keep the A0 design description, because a make that reads A1's
# would find the A0 layout out of date against the A1 RTL and rebuild it.
A1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_JSON)"))["files"]))')
.PHONY: a1-own-checks
a1-own-checks: a1-rtl
	$(MAKE) --no-print-directory a1-equiv
	$(MAKE) --no-print-directory a1-crossing-spares
	$(MAKE) --no-print-directory xprop XPROP_RTL_FILES="$(A1_RTL_FILES)" \
	  XPROP_NETLISTS="$(A1_SYNTH_NETLIST) $(A1_PNR_DIR)/final.v" VERIF_DIR=$(A1_DIR)/verif
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(A1_PNR_DIR)/final.v VERIF_DIR=$(A1_DIR)/verif
	$(MAKE) --no-print-directory check-sram-clocks SRAM_CHECK_DIR=$(A1_PNR_DIR) SIGNOFF_PARASITICS=$(A1_SIGNOFF_OUT)/parasitics
	$(MAKE) --no-print-directory power-sources POWER_DIR=$(A1_PNR_DIR)
	$(A1_MAKE) bench-widths BENCH_DIR=$(A1_DIR)/bench
	$(MAKE) --no-print-directory apply-busy-case-netlists APPLY_BUSY_REVISION=a1 APPLY_BUSY_NETLISTS=$(A1_PNR_DIR)/final.v

# the crossing entry of A1 against the spare flip-flops that the change took, and against a copy that
# names others, which must fail
CROSSING_CHECK = python3 scripts/check_crossing_spares.py --netlist $(A1_PNR_DIR)/final.v \
	--from-net u_cdc.result_sat_next --to-net u_ahb_regs.sat_status_next
.PHONY: a1-crossing-spares
a1-crossing-spares:
	@test -f $(A1_PNR_DIR)/final.v || { echo "a1-crossing-spares: $(A1_PNR_DIR)/final.v does not exist (make a1-layout)"; exit 1; }
	$(CROSSING_CHECK) --config $(A1_SIGNOFF_CONFIG)
	@$(CROSSING_CHECK) --config tests/cases/crossing/a1_spares_moved.toml > $(A1_PNR_DIR)/crossing_bad.log; status=$$?; \
	[ $$status -eq 1 ] && echo "a1-crossing-spares: a crossing on other spares fails as it must" \
	  || { cat $(A1_PNR_DIR)/crossing_bad.log; echo "a1-crossing-spares: FAIL, exit $$status on other spares, not 1"; exit 1; }

# routed picture of A1, and its small copy for the run records
$(A1_PNR_DIR)/layout_routed.png: $(A1_PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(A1_PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  openroad -no_init -exit flow/picture.tcl > $(A1_PNR_DIR)/picture_routed.log 2>&1 || { tail -n 20 $(A1_PNR_DIR)/picture_routed.log; exit 1; }
a1-picture: $(A1_PNR_DIR)/layout_routed.png $(A1_PNR_DIR)/eco_a1.csv
	convert $< -resize 560x -colors 8 -strip $(A1_PNR_DIR)/layout_routed_small.png
	python3 scripts/eco_picture.py --def $(A1_PNR_DIR)/final.def --spares $(A1_PNR_DIR)/spares.csv \
	  --used $(A1_PNR_DIR)/eco_a1.csv --png $(A1_PNR_DIR)/eco_a1.png --width 900
