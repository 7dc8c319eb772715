# The runs of tests/cases/d0_bench.patch on D0, by the bench-case runner of tests/bench_cases.mk, in a make
# that reads d0/revision.mk. D0_BENCH_CASES_NETLISTS names netlists that the same runs take after the RTL.
# d0-bench-cases-mutant requires them to fail on a copy of D0's RTL with mutant 7 of sign-off's mutation
# check and to pass on D0's and C0's RTL.

D0_BENCH_CASES_DIR := build/bench-cases/d0-carry
D0_BENCH_CASES_PATCH := tests/cases/d0_bench.patch
D0_BENCH_CASES_RUNS := +test=carry16,+seed=14
D0_BENCH_CASES_NETLISTS ?=
D0_MUTANT_DIR := build/bench-cases/d0-mutant
D0_MUTANT_PATCH := tests/cases/d0_mutant_7.patch

.PHONY: d0-bench-cases d0-bench-cases-mutant

ifeq ($(REVISION),d0)

# $(call d0_bench_cases,FOLDER,MAKE_SETTINGS): the D0 runs in FOLDER, false if one fails
d0_bench_cases = $(MAKE) --no-print-directory bench-cases BENCH_CASES_DIR=$(1) BENCH_CASES_PATCH=$(D0_BENCH_CASES_PATCH) \
	BENCH_CASES_RUNS="$(D0_BENCH_CASES_RUNS)" $(2)

d0-bench-cases: $(D0_BENCH_CASES_PATCH)
	$(call d0_bench_cases,$(D0_BENCH_CASES_DIR),BENCH_CASES_NETLISTS="$(D0_BENCH_CASES_NETLISTS)")

# mutant 7 in a copy of D0's RTL, made again at every run
D0_MUTANT_FILES := $(patsubst $(D0_DIR)/src/rtl/%,$(D0_MUTANT_DIR)/rtl/%,$(RTL_FILES))

# A failure counts only where the bench ran to its end and a result differed from the model, so that a
# copy that does not build cannot pass this target.
d0-bench-cases-mutant: $(RTL_FILES) $(D0_BENCH_CASES_PATCH) $(D0_MUTANT_PATCH)
	rm -rf $(D0_MUTANT_DIR)
	mkdir -p $(D0_MUTANT_DIR)
	cp -r $(D0_DIR)/src/rtl $(D0_MUTANT_DIR)/rtl
	patch -s -p1 -d $(D0_MUTANT_DIR) < $(D0_MUTANT_PATCH)
	@c0_files=$$(python3 -c 'import json; print(" ".join(json.load(open("c0/cwe_c0.json"))["files"]))') || exit 1; \
	$(call d0_bench_cases,$(D0_MUTANT_DIR)/d0_rtl,) \
	  || { echo "d0-bench-cases-mutant: FAIL, the case fails on D0's RTL"; exit 1; }; \
	$(call d0_bench_cases,$(D0_MUTANT_DIR)/c0_rtl,RTL_FILES="$$c0_files") \
	  || { echo "d0-bench-cases-mutant: FAIL, the case fails on C0's RTL"; exit 1; }; \
	$(call d0_bench_cases,$(D0_MUTANT_DIR)/mutant_7,RTL_FILES="$(D0_MUTANT_FILES)") \
	  && { echo "d0-bench-cases-mutant: FAIL, the case passes on mutant 7"; exit 1; }; \
	for log in $(D0_MUTANT_DIR)/mutant_7/*.log; do \
	  tail -n 1 $$log | grep -qx 'BENCH FAIL' && grep -q 'tb: carry16, result [0-9]*: .* expected' $$log \
	    || { echo "d0-bench-cases-mutant: FAIL, $$log does not end in a result that differs from the model"; exit 1; }; \
	  grep -m 3 'tb: carry16, result [0-9]*: .* expected' $$log; \
	done; \
	echo "d0-bench-cases-mutant: PASS, the case fails on mutant 7 and passes on D0's and C0's RTL"

else

d0-bench-cases d0-bench-cases-mutant: d0-rtl FORCE
	$(D0_MAKE) $@

endif
