# Revision B0: the A1 function at 160 MHz, a full-layer revision in the A0 outline. Its sources are rtl/ with
# eco/cwe_a1.patch and, where a B0 timing report called for one, b0/cwe_b0.patch. Every B0 step runs in a
# make of its own with the B0 design description, constraints, settings and folders, so that no A0 or A1
# stamp moves.

.PHONY: b0-rtl b0-lint b0-bench b0-synth b0-place b0-layout b0-views b0-ci-signoff b0-early b0-signoff b0-own-checks \
	b0-bench-cases

B0_DIR := build/b0
B0_JSON := b0/cwe_b0.json
B0_SIGNOFF_CONFIG := signoff/cwe_b0.toml
B0_SIGNOFF_OUT := build/signoff/cwe_b0
B0_PATCHES := eco/cwe_a1.patch $(wildcard b0/cwe_b0.patch)
B0_SDC_FILES := $(wildcard constraints/*.sdc) $(wildcard constraints/b0/*.sdc)
B0_PNR_DIR := $(B0_DIR)/pnr
B0_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
B0_SETTINGS = DESIGN_FILE=$(B0_JSON) FUNC_SDC=constraints/b0/cwe_b0_func.sdc SHIFT_SDC=constraints/b0/cwe_b0_shift.sdc \
	SYNTH_DIR=$(B0_DIR)/synth SYNTH_SDC=constraints/b0/cwe_b0_func.sdc SYNTH_CELL_LIB=$(B0_CELL_LIB) \
	PNR_DIR=$(B0_PNR_DIR) PNR_REVISION_SETTINGS=flow/settings_b0.tcl SIGNOFF_CONFIG=$(B0_SIGNOFF_CONFIG) \
	LINT_DIR=$(B0_DIR)/lint BENCH_DIR=$(B0_DIR)/bench REF_DIR=$(B0_DIR)/ref VERIF_DIR=$(B0_DIR)/verif \
	VIEW_SDC=constraints/views/cwe_b0_views.sdc
B0_MAKE = $(MAKE) --no-print-directory B0_BUILD=1 $(B0_SETTINGS) SDC_FILES="$(B0_SDC_FILES)"

# A make given B0_BUILD without every B0 setting would write B0's folders with A0's constraints or cell
# Liberty, so it stops unless the settings are exactly those of B0_MAKE.
ifdef B0_BUILD
b0_setting_name = $(firstword $(subst =, ,$(1)))
b0_setting_value = $(word 2,$(subst =, ,$(1)))
b0_wrong_settings := $(foreach setting,$(B0_SETTINGS),$(if $(filter-out $(call b0_setting_value,$(setting)),\
	$($(call b0_setting_name,$(setting)))),$(call b0_setting_name,$(setting)),$(if $($(call b0_setting_name,$(setting))),,\
	$(call b0_setting_name,$(setting))))) $(if $(filter-out $(B0_SDC_FILES),$(SDC_FILES))$(filter-out $(SDC_FILES),$(B0_SDC_FILES)),SDC_FILES)
ifneq ($(strip $(b0_wrong_settings)),)
$(error B0_BUILD is set but $(strip $(b0_wrong_settings)) differ from B0's; use the b0-* targets)
endif
endif

# the patched sources
b0-rtl: $(B0_DIR)/src/applied
$(eval $(call stamp,$(B0_DIR)/src.inputs,$(A0_RTL_FILES) $(RTL_INCLUDES) $(B0_PATCHES),))
$(B0_DIR)/src/applied: $(B0_DIR)/src.inputs
	rm -rf $(B0_DIR)/src
	mkdir -p $(B0_DIR)/src
	cp -r rtl $(B0_DIR)/src/rtl
	for patch in $(B0_PATCHES); do patch -s -p1 -d $(B0_DIR)/src < $$patch || exit 1; done
	touch $@

b0-lint b0-bench b0-synth b0-bench-cases: b0-rtl
	$(B0_MAKE) $(patsubst b0-%,%,$@)

# the bench cases on the RTL and then on the synthesized and the placed or routed netlist
.PHONY: b0-bench-cases-placed b0-bench-cases-routed
b0-bench-cases-placed: b0-place
	$(B0_MAKE) bench-cases-placed
b0-bench-cases-routed: b0-layout
	$(B0_MAKE) bench-cases-routed

# the layout through detailed placement, the whole layout and its views
b0-place: b0-synth
	$(B0_MAKE) place
b0-layout: b0-synth
	$(B0_MAKE) layout
b0-views: b0-layout
	$(B0_MAKE) $(VIEWS_DIR)/b0/checks.passed

# the bench, coverage and mutants of B0 by the sign-off command, and its early check of the placed design
# B0's sources are A1's, whose coverage and mutants a1-ci-signoff runs, so CI runs B0's lock, design and bench
b0-ci-signoff: b0-rtl a1-rtl
	diff -r $(B0_DIR)/src/rtl $(A1_DIR)/src/rtl > /dev/null || { echo "b0-ci-signoff: B0's sources differ from A1's, so CI must run their coverage and mutants too"; exit 1; }
	signoff run $(B0_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff-ci-b0
b0-early: b0-place
	$(B0_MAKE) early EARLY_OUT=build/signoff-early-b0

# the flow through placement held to the constraints, macro rules and supplies, and its netlist to the RTL
.PHONY: b0-ci-flow b0-equiv b0-check-floorplan
b0-ci-flow: b0-place
	$(B0_MAKE) ci-flow CI_DIR=$(B0_DIR)/ci
b0-equiv: b0-place
	$(B0_MAKE) equiv EQUIV_DIR=$(B0_DIR)/equiv
b0-check-floorplan: b0-place
	$(B0_MAKE) check-floorplan

# the project's own checks of the routed B0 layout, on the parasitics of its sign-off run
b0-own-checks: b0-layout
	$(B0_MAKE) check-floorplan
	$(B0_MAKE) spare-share
	$(B0_MAKE) xprop XPROP_NETLISTS="$(B0_DIR)/synth/cwe_synth.v $(B0_PNR_DIR)/final.v"
	$(B0_MAKE) scan-shift SCAN_NETLIST=$(B0_PNR_DIR)/final.v
	$(B0_MAKE) check-sram-clocks SIGNOFF_PARASITICS=$(B0_SIGNOFF_OUT)/parasitics
	$(B0_MAKE) power-sources
	$(B0_MAKE) bench-widths

# setup slack by path class on the parasitics of B0's sign-off run, for the run records
.PHONY: b0-path-classes
b0-path-classes:
	$(B0_MAKE) path-classes SIGNOFF_PARASITICS=$(B0_SIGNOFF_OUT)/parasitics

# the same on the placed design behind the clock tree, on the flow's estimate of its wires
.PHONY: b0-placed-path-classes
b0-placed-path-classes:
	$(B0_MAKE) path-classes CLASS_DB=$(B0_PNR_DIR)/9_cts.odb CLASS_SPEF=

# the views of B0, defined in the make that builds its layout
ifdef B0_BUILD
$(eval $(call revision_views,$(VIEWS_DIR)/b0,$(PNR_DIR)))
endif

include b0/checks.mk
