# Revision C0 is built by makes that read its description, c0/revision.mk. A c0-NAME target runs the
# target NAME in such a make, so the C0 settings are listed once and every stage writes under build/c0.
# C0's sources are B0's patched copy of the RTL.
C0_MAKE = $(MAKE) --no-print-directory REVISION=c0

c0-%: b0-rtl FORCE
	$(C0_MAKE) $*

# the views of C0 alone
.PHONY: c0-views
c0-views: b0-rtl
	$(C0_MAKE) $(VIEWS_DIR)/c0/checks.passed

ifeq ($(REVISION),c0)
$(eval $(call revision_views,$(VIEWS_DIR)/c0,$(PNR_DIR)))
endif

# The floorplan trials of C0, each through global route in a folder of its own. The centred column stops
# in its global route, so every trial runs and the target lists those that stopped, each with the stage
# that failed and the cause that its log gives.
C0_TRIALS := west split centred
.PHONY: c0-trials
c0-trials: b0-rtl
	@stopped=""; \
	for trial in $(C0_TRIALS); do \
	  $(C0_MAKE) PNR_DIR=build/c0/trial_$$trial PNR_REVISION_SETTINGS="flow/settings_c0.tcl flow/settings_c0_trial_$$trial.tcl" \
	    build/c0/trial_$$trial/10_global_route.odb || { stopped="$$stopped $$trial"; \
	    echo "c0-trials: $$trial: $$(python3 scripts/stage_cause.py build/c0/trial_$$trial)"; }; \
	done; \
	echo "c0-trials: stopped:$${stopped:- none}"

# spare groups within reach of the logic that the metal fallbacks of the clip skip rewire, on the routed
# layout, and on the placed one with a reach of 1 um, at which the check must fail
.PHONY: spare-reach spare-reach-bad
spare-reach: $(PNR_DIR)/final.def
	python3 scripts/spare_reach.py --def $(PNR_DIR)/final.def --spares $(PNR_DIR)/spares.csv --png $(PNR_DIR)/spare_reach.png
spare-reach-bad: $(PLACED_DESIGN)
	@python3 scripts/spare_reach.py --def $(PLACED_DESIGN) --spares $(PNR_DIR)/spares.csv --reach 1; status=$$?; \
	[ $$status -eq 1 ] && echo "spare-reach-bad: PASS, too few groups within 1 um" \
	  || { echo "spare-reach-bad: FAIL, exit $$status, not 1"; exit 1; }

# pin table of C0's integration notes, from its abstract
.PHONY: c0-pin-table
c0-pin-table: c0-views
	python3 scripts/pin_table.py $(VIEWS_DIR)/c0/$(TOP).lef -o doc/pins_c0.rst

# The metal fallbacks of the clip skip, each written into a copy of C0's sources by its patch and into the
# synthesized netlist by scripts/fallback_netlist.py, must be proven equal. The clip at E1 without its
# bypass must be found not equivalent, and no answer fails the target too. Each case is netlist change,
# patch of the reference and the exit code that the equivalence check must give.
FALLBACK_DIR := build/c0/fallback
FALLBACK_PATCH_skip_off := tests/cases/fallback/skip_off.patch
FALLBACK_PATCH_late_clip := eco/cwe_c1.patch
FALLBACK_PATCHES := $(FALLBACK_PATCH_skip_off) $(FALLBACK_PATCH_late_clip)
FALLBACK_CASES := skip_off:skip_off:0 late_clip:late_clip:0 late_clip_no_bypass:late_clip:1
ifeq ($(REVISION),c0)
.PHONY: fallback-proofs
fallback-proofs: $(SYNTH_NETLIST) $(FALLBACK_PATCHES) scripts/fallback_netlist.py
	@failed=""; \
	for case in $(FALLBACK_CASES); do \
	  change=$${case%%:*}; rest=$${case#*:}; source=$${rest%%:*}; expected=$${rest#*:}; \
	  work=$(FALLBACK_DIR)/$$change; reference=$(FALLBACK_DIR)/$$source/ref.v; \
	  rm -rf $$work && mkdir -p $$work || exit 1; \
	  if [ $$source = $$change ]; then \
	    cp -r build/b0/src/rtl $$work/rtl || exit 1; \
	    case $$source in skip_off) patch=$(FALLBACK_PATCH_skip_off);; *) patch=$(FALLBACK_PATCH_late_clip);; esac; \
	    patch -s -p1 -d $$work < $$patch || { echo "fallback-proofs: $$change: the patch does not apply"; exit 1; }; \
	    $(let RTL_FILES,$(patsubst build/b0/src/%,$$work/%,$(RTL_FILES)),$(call reference,$$reference)); \
	  fi; \
	  python3 scripts/fallback_netlist.py $$change $(SYNTH_NETLIST) $$work/net.v > $$work/net.log || { cat $$work/net.log; exit 1; }; \
	  started=$$(date +%s); \
	  $(call equivalence,$$work/proof,$$reference,$$work/net.v,$(SYNTH_DIR)/stages) > $$work/proof.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - started )); \
	  case $$status:$$expected in \
	    0:0) echo "fallback-proofs: $$change: proven equal to the patched RTL ($$seconds s)";; \
	    1:1) echo "fallback-proofs: $$change: not equivalent to the $$source RTL, as it must be ($$seconds s)";; \
	    *) echo "fallback-proofs: $$change: exit $$status, $$expected expected (0 proven, 1 not equivalent, 2 no answer), see $$work/proof.log ($$seconds s)"; \
	      failed="$$failed $$change";; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "fallback-proofs: FAIL:$$failed"; exit 1; fi; \
	echo "fallback-proofs: PASS"
endif
