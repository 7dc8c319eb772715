# Revision C1 is built by makes that read c1/revision.mk, as C0 is by c0/revision.mk. A c1-NAME target runs
# the target NAME in such a make.
C1_DIR := build/c1
C1_MAKE = $(MAKE) --no-print-directory REVISION=c1

c1-%: c1-sources FORCE
	$(C1_MAKE) $*

# the patched sources, bench and model
.PHONY: c1-sources c1-rtl
c1-sources: $(C1_DIR)/src/applied $(C1_DIR)/bench/applied
c1-rtl: $(C1_DIR)/src/applied
$(eval $(call stamp,$(C1_DIR)/src.inputs,$(A0_RTL_FILES) $(RTL_INCLUDES) eco/cwe_a1.patch eco/cwe_c1.patch,))
$(C1_DIR)/src/applied: $(C1_DIR)/src.inputs
	rm -rf $(C1_DIR)/src
	mkdir -p $(C1_DIR)/src
	cp -r rtl $(C1_DIR)/src/rtl
	patch -s -p1 -d $(C1_DIR)/src < eco/cwe_a1.patch
	patch -s -p1 -d $(C1_DIR)/src < eco/cwe_c1.patch
	touch $@

$(eval $(call stamp,$(C1_DIR)/bench.inputs,tb/cwe_tb.sv model/cwe_model_pkg.sv $(wildcard eco/cwe_c1_bench.patch),))
$(C1_DIR)/bench/applied: $(C1_DIR)/bench.inputs
	@test -f eco/cwe_c1_bench.patch || { echo "c1: no bench patch eco/cwe_c1_bench.patch"; exit 1; }
	rm -rf $(C1_DIR)/bench/tb $(C1_DIR)/bench/model
	mkdir -p $(C1_DIR)/bench/tb $(C1_DIR)/bench/model
	cp tb/cwe_tb.sv $(C1_DIR)/bench/tb/
	cp model/cwe_model_pkg.sv $(C1_DIR)/bench/model/
	patch -s -p1 -d $(C1_DIR)/bench < eco/cwe_c1_bench.patch
	touch $@

# the lock, design and bench of C1 by the sign-off command, for CI
.PHONY: c1-ci-signoff
c1-ci-signoff: c1-sources
	signoff run signoff/cwe_c1.toml --only lock,design,bench -j 4 --out build/signoff-ci-c1

# hand-off views of C1, with the list of spares that the change takes
.PHONY: c1-views
c1-views: c1-sources
	$(C1_MAKE) $(VIEWS_DIR)/c1/checks.passed $(VIEWS_DIR)/c1/$(TOP)_spares_used.csv

ifeq ($(REVISION),c1)
$(eval $(call revision_views,$(VIEWS_DIR)/c1,$(PNR_DIR)))
VIEW_FILES += $(VIEWS_DIR)/c1/$(TOP)_spares_used.csv
$(eval $(call stamp,$(VIEWS_DIR)/c1/spares_used.inputs,$(PNR_DIR)/eco_c1.csv,))
$(VIEWS_DIR)/c1/$(TOP)_spares_used.csv: $(VIEWS_DIR)/c1/spares_used.inputs
	cp $(PNR_DIR)/eco_c1.csv $@
endif

include c1/layout.mk
include c1/bench.mk
