# The runs of tests/cases/b0_bench.patch, on a patched copy of the testbench. They take the RTL, defines and
# clk period of the design description that the make was given, so this file must follow its variables.

BENCH_CASES_DIR ?= $(if $(B0_BUILD),build/bench-cases/b0,build/bench-cases)
BENCH_CASES_PATCH := tests/cases/b0_bench.patch
BENCH_CASES_RUNS := +test=lane15,+seed=12 +test=iterations,+seed=13

.PHONY: bench-cases
bench-cases: BENCH_FILES := $(filter-out tb/cwe_tb.sv,$(BENCH_FILES)) $(BENCH_CASES_DIR)/tb/cwe_tb.sv
bench-cases: $(RTL_FILES) $(BENCH_FILES) $(BENCH_CASES_PATCH)
	rm -rf $(BENCH_CASES_DIR)/tb
	mkdir -p $(BENCH_CASES_DIR)/tb
	cp tb/cwe_tb.sv $(BENCH_CASES_DIR)/tb/cwe_tb.sv
	patch -s -p1 -d $(BENCH_CASES_DIR) < $(BENCH_CASES_PATCH)
	@failed=""; \
	for run in $(BENCH_CASES_RUNS); do \
	  plusargs="$${run//,/ } +period_ns=$(CLK_PERIOD)"; \
	  name=$$(echo "$$run" | tr -c 'A-Za-z0-9_\n' _); \
	  echo "bench-cases $$plusargs"; \
	  start=$$(date +%s%N); \
	  if ( $(call simulate,$(BENCH_CASES_DIR)/$$name.log,$$plusargs,1) ); then \
	    echo "bench-cases: $$run passed in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	  else \
	    echo "bench-cases: $$run failed, see $(BENCH_CASES_DIR)/$$name.log"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-cases: failed:$$failed"; exit 1; fi
