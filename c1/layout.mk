# The change of C0's routed database by flow/eco_c1.tcl, the C1 netlist and the proofs of both against the C1
# RTL. C0's layout is built by a make of its own first, because a make of C1 has no rule for it.
.PHONY: c1-layout c1-eco-netlist c1-equiv
c1-layout: b0-rtl c1-sources
	$(C0_MAKE) layout
	$(C1_MAKE) layout

c1-eco-netlist: c1-sources
	$(C1_MAKE) eco-netlist

c1-equiv: c1-sources
	$(C1_MAKE) equiv-eco
	$(C1_MAKE) equiv-routed

ifeq ($(REVISION),c1)
C1_BASE := build/c0/pnr
C0_SYNTH_DIR := build/c0/synth

# the metal-only change
C1_PNR_ENV = $(PNR_ENV) C1_BASE=$(C1_BASE)
$(eval $(call stamp,$(PNR_DIR)/eco.inputs,flow/eco_c1.tcl flow/timing.tcl flow/spare_map.tcl $(STAGE_SETTINGS) $(ROUTER_OPTIONS) \
	$(C1_BASE)/final.odb $(SDC_FILES),$(TOOL_VERSIONS)))
$(PNR_DIR)/final.odb: $(PNR_DIR)/eco.inputs
	$(C1_PNR_ENV) $(PNR) flow/eco_c1.tcl > $(PNR_DIR)/eco.log 2>&1 || { tail -n 30 $(PNR_DIR)/eco.log; exit 1; }
$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/eco_c1.csv $(PNR_DIR)/eco_c1_pins.csv $(PNR_DIR)/spares.csv $(PNR_DIR)/final_slack.csv: $(PNR_DIR)/final.odb
	@test -f $@

# C0's synthesized netlist with the same change, its added cells named as the spares that the layout took.
# It stands in for the synthesized netlist of C1, and the stages of C0's synthesis go beside it as the hints
# of the equivalence check.
C1_ECO_NETLIST := $(C1_DIR)/eco/cwe_eco.v
SYNTH_NETLIST := $(C1_ECO_NETLIST)
$(eval $(call stamp,$(C1_DIR)/eco/netlist.inputs,scripts/fallback_netlist.py $(C0_SYNTH_DIR)/cwe_synth.v $(PNR_DIR)/eco_c1.csv,))
$(C1_ECO_NETLIST): $(C1_DIR)/eco/netlist.inputs
	python3 scripts/fallback_netlist.py late_clip $(C0_SYNTH_DIR)/cwe_synth.v $@ --record $(PNR_DIR)/eco_c1.csv \
	  > $(C1_DIR)/eco/netlist.log 2>&1 || { cat $(C1_DIR)/eco/netlist.log; exit 1; }
	cat $(C1_DIR)/eco/netlist.log
	rm -rf $(SYNTH_DIR)/stages
	cp -r $(C0_SYNTH_DIR)/stages $(SYNTH_DIR)/stages

.PHONY: eco-netlist equiv-eco eco-paths
eco-netlist: $(C1_ECO_NETLIST)

# The C1 netlist against the C1 RTL. The routed netlist against it is the generic equiv-routed, which takes
# the C1 netlist and the hints beside it.
equiv-eco: $(EQUIV_DIR)/eco.passed
$(eval $(call stamp,$(EQUIV_DIR)/eco.inputs,$(REF_DIR)/cwe_ref.v $(C1_ECO_NETLIST) tools/equiv.tcl,$(TOOL_VERSIONS)))
$(EQUIV_DIR)/eco.passed: $(EQUIV_DIR)/eco.inputs
	rm -f $@
	$(call equivalence,$(EQUIV_DIR)/eco,$(REF_DIR)/cwe_ref.v,$(C1_ECO_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

# slack of the paths through each used spare, into the lookup flip-flops and through the moved pins, on
# sign-off's parasitics of C1 where they exist and on the change stage's own otherwise
ECO_PATHS_ENV = PATHS_DB=$(PNR_DIR)/final.odb PATHS_RECORD=$(PNR_DIR)/eco_c1.csv PATHS_PINS=$(PNR_DIR)/eco_c1_pins.csv \
	PATHS_SIGNOFF_SPEF=$(SIGNOFF_PARASITICS) \
	PATHS_OWN_SPEF=$(PNR_DIR)/parasitics
eco-paths: $(PNR_DIR)/final.odb $(PNR_DIR)/eco_c1.csv $(PNR_DIR)/eco_c1_pins.csv
	@status=0; \
	for corner in slow fast; do \
	  PATHS_CORNER=$$corner PATHS_CSV=$(PNR_DIR)/eco_paths_$$corner.csv $(ECO_PATHS_ENV) $(PNR_ENV) $(PNR) scripts/eco_paths.tcl \
	    > $(PNR_DIR)/eco_paths_$$corner.log 2>&1; code=$$?; \
	  grep "^eco_paths" $(PNR_DIR)/eco_paths_$$corner.log; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "eco-paths: FAIL"; exit 1; }; \
	{ head -n 1 $(PNR_DIR)/eco_paths_slow.csv; tail -q -n +2 $(PNR_DIR)/eco_paths_slow.csv $(PNR_DIR)/eco_paths_fast.csv; } \
	  > $(PNR_DIR)/eco_paths.csv; \
	awk -F, 'FNR == 1 {next} {slack[$$1 "," $$2, $$4] = $$5; if (!(($$1 "," $$2) in seen)) {seen[$$1 "," $$2] = 1; order[++n] = $$1 "," $$2}} \
	  END {printf "%-26s %-10s %10s %10s\n", "object", "kind", "setup_ns", "hold_ns"; \
	    for (i = 1; i <= n; i++) {split(order[i], key, ","); printf "%-26s %-10s %10s %10s\n", key[1], key[2], slack[order[i], "setup"], slack[order[i], "hold"]}}' \
	  $(PNR_DIR)/eco_paths.csv

# Reach of the used spares from C1's routed timing, and the same on a copy of the timing in which the
# tightest multiplexer path has lost its slack, which must fail.
.PHONY: spare-hops spare-hops-bad
SPARE_HOPS = python3 scripts/spare_hops.py --record $(PNR_DIR)/eco_c1.csv
spare-hops:
	@test -f $(PNR_DIR)/eco_paths.csv || { echo "spare-hops: $(PNR_DIR)/eco_paths.csv does not exist (make c1-eco-paths)"; exit 1; }
	$(SPARE_HOPS) --paths $(PNR_DIR)/eco_paths.csv
spare-hops-bad:
	@test -f $(PNR_DIR)/eco_paths.csv || { echo "spare-hops-bad: $(PNR_DIR)/eco_paths.csv does not exist (make c1-eco-paths)"; exit 1; }
	@awk -F, -v OFS=, '$$2 == "spare" && $$4 == "setup" {$$5 = -0.9} {print}' $(PNR_DIR)/eco_paths.csv > $(PNR_DIR)/eco_paths_bad.csv
	@$(SPARE_HOPS) --paths $(PNR_DIR)/eco_paths_bad.csv > $(PNR_DIR)/spare_hops_bad.log; status=$$?; \
	[ $$status -eq 1 ] && echo "spare-hops-bad: PASS, spares with negative slack are beyond reach" \
	  || { cat $(PNR_DIR)/spare_hops_bad.log; echo "spare-hops-bad: FAIL, exit $$status, not 1"; exit 1; }

# The change stage on bad inputs, each in a folder of its own, where it must stop with exit 1 and the
# message of its stop. The change fits the Liberty's fanout limit of 8 and stops at 7, so the limit is set
# lower: at 5 the delay bit that an AOI21 takes on two pins would get a sixth load, and at 6 no copy of
# frame_tick[1] has room. A cell moved by one site must stop the placement check. Each run stops ahead of
# the router.
.PHONY: eco-stop-fanout-bad eco-stop-moved-bad
C1_STOP_SETTINGS := tests/cases/c1/stop_settings.tcl
C1_STOP_FANOUT_DIR := $(C1_DIR)/bad_fanout
C1_STOP_MOVED_DIR := $(C1_DIR)/bad_moved
C1_STOP_MOVE := tests/cases/c1/move_cell.tcl
C1_STOP_FANOUT_CASES := 5:"[^ ]+ drives 5 loads already, so [^ ]+ would pass the fanout limit" \
	6:"no copy of .* drives fewer than 6 loads"

# $(call eco_stop,FOLDER,SETTINGS,ENVIRONMENT): the change stage on C0's database, writing into FOLDER
eco_stop = rm -rf $(1) && mkdir -p $(1) && \
	$(C1_PNR_ENV) PNR_OUT=$(1) PNR_REVISION_SETTINGS="$(PNR_REVISION_SETTINGS) $(C1_STOP_SETTINGS) $(2)" \
	C1_STOP_THREADS=$(THREADS) $(3) $(PNR) flow/eco_c1.tcl > $(1)/eco.log 2>&1

eco-stop-fanout-bad:
	@test -f $(C1_BASE)/final.odb || { echo "eco-stop-fanout-bad: $(C1_BASE)/final.odb does not exist (make c0-layout)"; exit 1; }
	@failed=0; \
	for case in $(C1_STOP_FANOUT_CASES); do \
	  limit=$${case%%:*}; stop=$${case#*:}; folder=$(C1_STOP_FANOUT_DIR)/limit_$$limit; \
	  $(call eco_stop,$$folder,,C1_FANOUT_LIMIT=$$limit); status=$$?; \
	  if [ $$status -eq 1 ] && grep -Eq "^Error: .*eco: $$stop" $$folder/eco.log; then \
	    echo "eco-stop-fanout-bad: limit $$limit stops as it must: $$(grep -Eo "eco: $$stop" $$folder/eco.log)"; \
	  else \
	    tail -n 5 $$folder/eco.log; echo "eco-stop-fanout-bad: limit $$limit gave exit $$status without the stop '$$stop'"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "eco-stop-fanout-bad: PASS" || { echo "eco-stop-fanout-bad: FAIL"; exit 1; }

eco-stop-moved-bad:
	@test -f $(C1_BASE)/final.odb || { echo "eco-stop-moved-bad: $(C1_BASE)/final.odb does not exist (make c0-layout)"; exit 1; }
	@$(call eco_stop,$(C1_STOP_MOVED_DIR),$(C1_STOP_MOVE),); status=$$?; \
	moved=$$(sed -n 's/^move_cell: \(.*\) moved from .*/\1/p' $(C1_STOP_MOVED_DIR)/eco.log); \
	stop="eco: the cells changed, $$moved first"; \
	if [ $$status -eq 1 ] && [ -n "$$moved" ] && grep '^Error: ' $(C1_STOP_MOVED_DIR)/eco.log | grep -qF "$$stop"; then \
	  echo "eco-stop-moved-bad: PASS, $$(grep -oF "$$stop" $(C1_STOP_MOVED_DIR)/eco.log)"; \
	else \
	  tail -n 5 $(C1_STOP_MOVED_DIR)/eco.log; echo "eco-stop-moved-bad: FAIL, exit $$status without the stop '$$stop'"; exit 1; \
	fi
endif
