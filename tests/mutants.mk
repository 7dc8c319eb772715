# surviving mutants by unit miters with stated invariants, proven by k-induction or PDR in the formal tools
# A job is NAME:PATCH:PROOF:MODULE. PATCH is applied to a copy of rtl/ and MODULE renamed in it, so that
# the proof (tests/formal/PROOF.sby) can read both copies. A dash stands for no patch, or for no renaming,
# which a proof that reads the patched units from the mutant copy under their own names needs.
METHOD_DIR ?= build/mutant-methods
METHOD_TIMEOUT ?= 600
METHOD_JOBS ?= 9:tests/cases/mutants/9.patch:combiner_miter:cwe_combiner \
	9-hold:-:weight_hold:- \
	90:tests/cases/mutants/90.patch:capture_miter:cwe_capture \
	91:tests/cases/mutants/91.patch:power_iter_miter:cwe_power_iter
METHOD_BAD_JOBS ?= combiner_observable:tests/cases/mutants/combiner_observable.patch:combiner_miter:cwe_combiner \
	capture_observable:tests/cases/mutants/capture_observable.patch:capture_miter:cwe_capture \
	power_iter_observable:tests/cases/mutants/power_iter_observable.patch:power_iter_miter:cwe_power_iter \
	ctrl_observable:tests/cases/mutants/ctrl_observable.patch:weight_hold:- \
	ctrl_observable_case:tests/cases/mutants/ctrl_observable.patch:weight_hold_case:-

# $(call mutant_method,JOB): prints one verdict line, exit code 0 proven, 1 counterexample, 2 undecided
mutant_method = tests/formal/run_method.sh $(METHOD_DIR) $(METHOD_TIMEOUT) $(1)

.PHONY: mutant-methods mutant-methods-bad
mutant-methods:
	@open=""; \
	for job in $(METHOD_JOBS); do \
	  $(call mutant_method,$$job); \
	  case $$? in 0) ;; 1) open="$$open $${job%%:*}(counterexample)";; *) open="$$open $${job%%:*}(undecided)";; esac; \
	done; \
	if [ -n "$$open" ]; then echo "mutant-methods: not proven:$$open"; exit 1; fi; \
	echo "mutant-methods: every job proven"

# each proof on a mutant that its unit shows, which must not pass
mutant-methods-bad:
	@passed=""; \
	for job in $(METHOD_BAD_JOBS); do \
	  $(call mutant_method,$$job) && passed="$$passed $${job%%:*}"; \
	done; \
	if [ -n "$$passed" ]; then echo "mutant-methods-bad: proven on an observable mutant:$$passed"; exit 1; fi; \
	echo "mutant-methods-bad: no proof passed an observable mutant"
