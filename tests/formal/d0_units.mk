# D0's changed units against C0's, each by a miter of the two units from reset (tests/formal/d0_UNIT.sby)
# A unit is UNIT:METHOD[:DEPTH] with the result that it must reach: prove for an unbounded proof, bmc for
# equal ports over DEPTH cycles. A weaker result, a difference or a check that cannot run fails.
D0_UNIT_DIR ?= build/d0/unit-proofs
D0_UNIT_TIMEOUT ?= 600
D0_UNIT_C0_RTL ?= $(B0_DIR)/src/rtl
D0_UNIT_D0_RTL ?= $(D0_DIR)/src/rtl
D0_UNITS ?= correlator:prove power_iter:prove combiner:prove delay_line:prove ahb_regs:prove cdc:prove \
	sram:prove

# The power iteration's proof is a k-induction, whose base case and step take one solver each. Three jobs
# at once therefore keep to four solvers.
D0_UNIT_JOBS ?= 3

d0_unit_proof = tests/formal/d0_unit_proof.sh $(D0_UNIT_DIR) $(1) $(2) $(D0_UNIT_TIMEOUT) $(3)

.PHONY: d0-unit-proofs d0-unit-proofs-bad
d0-unit-proofs: d0-rtl
	@mkdir -p $(D0_UNIT_DIR)
	@for job in $(D0_UNITS); do rm -f $(D0_UNIT_DIR)/$${job%%:*}/verdict $(D0_UNIT_DIR)/$${job%%:*}/status; done
	@printf '%s\n' $(D0_UNITS) | xargs -P $(D0_UNIT_JOBS) -I JOB \
	  $(call d0_unit_proof,$(D0_UNIT_C0_RTL),$(D0_UNIT_D0_RTL),JOB) > /dev/null; \
	open=""; \
	for job in $(D0_UNITS); do \
	  unit=$${job%%:*}; \
	  if [ "$$(cat $(D0_UNIT_DIR)/$$unit/status 2> /dev/null)" = 0 ]; then \
	    echo "d0-unit-proofs: $$(cat $(D0_UNIT_DIR)/$$unit/verdict)"; \
	  else \
	    echo "d0-unit-proofs: FAIL $$(cat $(D0_UNIT_DIR)/$$unit/verdict 2> /dev/null || echo "$$unit: no verdict"), expected $${job#*:}"; \
	    open="$$open $$unit"; \
	  fi; \
	done; \
	if [ -n "$$open" ]; then echo "d0-unit-proofs: FAIL:$$open"; exit 1; fi; \
	echo "d0-unit-proofs: PASS, every unit as expected"

# A D0 copy whose result register loads on pi_done instead of the post must show a difference.
d0-unit-proofs-bad: d0-rtl
	@rm -rf $(D0_UNIT_DIR)/bad-rtl
	@mkdir -p $(D0_UNIT_DIR)/bad-rtl
	@cp -r $(D0_UNIT_D0_RTL) $(D0_UNIT_DIR)/bad-rtl/rtl
	@patch -s -p1 -d $(D0_UNIT_DIR)/bad-rtl < tests/formal/d0_bad_result_enable.patch
	@tests/formal/d0_unit_proof.sh $(D0_UNIT_DIR)/bad $(D0_UNIT_C0_RTL) $(D0_UNIT_DIR)/bad-rtl/rtl $(D0_UNIT_TIMEOUT) cdc:prove; status=$$?; \
	if [ $$status -eq 1 ]; then echo "d0-unit-proofs-bad: PASS, the changed enable shows a difference"; \
	else echo "d0-unit-proofs-bad: FAIL, exit $$status, not 1 (difference)"; exit 1; fi
