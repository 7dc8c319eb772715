# Revision D0 is built by makes that read d0/revision.mk, as C0 is by c0/revision.mk. A d0-NAME target runs
# the target NAME in such a make. D0's sources are C0's (B0's patched copy of the RTL) with
# d0/cwe_d0.patch, where it exists.
D0_DIR := build/d0
D0_MAKE = $(MAKE) --no-print-directory REVISION=d0
D0_PATCHES := $(wildcard d0/cwe_d0.patch)

d0-%: d0-rtl FORCE
	$(D0_MAKE) $*

# the patched sources
.PHONY: d0-rtl
d0-rtl: $(D0_DIR)/src/applied
$(eval $(call stamp,$(D0_DIR)/src.inputs,$(A0_RTL_FILES) $(RTL_INCLUDES) $(B0_PATCHES) $(D0_PATCHES),))
$(D0_DIR)/src/applied: $(D0_DIR)/src.inputs $(B0_DIR)/src/applied
	rm -rf $(D0_DIR)/src
	mkdir -p $(D0_DIR)/src
	cp -r $(B0_DIR)/src/rtl $(D0_DIR)/src/rtl
	for patch in $(D0_PATCHES); do patch -s -p1 -d $(D0_DIR)/src < $$patch || exit 1; done
	touch $@

# the lock, design and bench of D0 by the sign-off command, for CI
.PHONY: d0-ci-signoff
d0-ci-signoff: d0-rtl
	signoff run signoff/cwe_d0.toml --only lock,design,bench -j 4 --out build/signoff-ci-d0

# the views of D0 alone
.PHONY: d0-views
d0-views: d0-rtl
	$(D0_MAKE) $(VIEWS_DIR)/d0/checks.passed
views check-views: d0-views

ifeq ($(REVISION),d0)
$(eval $(call revision_views,$(VIEWS_DIR)/d0,$(PNR_DIR)))
endif

# D0 against the hand-off of C0, from finished views and routed layouts only
.PHONY: d0-dropin
C0_DROPIN_LEF = $(VIEWS_DIR)/c0/$(TOP).lef
C0_DROPIN_DEF = build/c0/pnr/final.def
D0_DROPIN_LEF = $(VIEWS_DIR)/d0/$(TOP).lef
D0_DROPIN_DEF = $(D0_DIR)/pnr/final.def
d0-dropin:
	@for file in $(C0_DROPIN_LEF) $(C0_DROPIN_DEF) $(D0_DROPIN_LEF) $(D0_DROPIN_DEF); do \
	  test -f $$file || { echo "d0-dropin: $$file does not exist (make c0-views, make d0-views)"; exit 1; }; \
	done
	python3 scripts/check_dropin.py --reference-lef $(C0_DROPIN_LEF) --lef $(D0_DROPIN_LEF) \
	  --reference-def $(C0_DROPIN_DEF) --def $(D0_DROPIN_DEF)

# The project's own checks of the routed D0 layout, as C0's, on the parasitics of its sign-off run. C0's
# spare reach is left out, because D0 carries none of C0's metal fallbacks of the clip skip.
.PHONY: own-checks-d0
own-checks-d0: d0-rtl
	$(D0_MAKE) own-checks-layout
	$(D0_MAKE) spare-share-bad
	$(D0_MAKE) floorplan-bad-outline
	$(D0_MAKE) equiv-routed
	$(D0_MAKE) d0-bench-cases D0_BENCH_CASES_NETLISTS="$(D0_DIR)/synth/cwe_synth.v $(D0_DIR)/pnr/final.v"
	$(MAKE) --no-print-directory d0-dropin
	$(MAKE) --no-print-directory apply-busy-case-netlists APPLY_BUSY_REVISION=d0 APPLY_BUSY_NETLISTS=$(D0_DIR)/pnr/final.v
