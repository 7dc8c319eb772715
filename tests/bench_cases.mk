# The runs of tests/cases/b0_bench.patch, on a patched copy of the testbench. They take the RTL, defines and
# clk period of the design description that the make was given, so this file must follow its variables.
# BENCH_CASES_NETLISTS names netlists that the same runs take after the RTL, each in place of the RTL.

BENCH_CASES_DIR ?= $(if $(B0_BUILD),build/bench-cases/b0,build/bench-cases)
BENCH_CASES_PATCH := tests/cases/b0_bench.patch
BENCH_CASES_RUNS := +test=lane15,+seed=12 +test=iterations,+seed=13
BENCH_CASES_NETLISTS ?=

.PHONY: bench-cases
bench-cases: BENCH_FILES := $(filter-out tb/cwe_tb.sv,$(BENCH_FILES)) $(BENCH_CASES_DIR)/tb/cwe_tb.sv
bench-cases: $(RTL_FILES) $(BENCH_FILES) $(BENCH_CASES_PATCH) $(BENCH_CASES_NETLISTS)
	rm -rf $(BENCH_CASES_DIR)/tb
	mkdir -p $(BENCH_CASES_DIR)/tb
	cp tb/cwe_tb.sv $(BENCH_CASES_DIR)/tb/cwe_tb.sv
	patch -s -p1 -d $(BENCH_CASES_DIR) < $(BENCH_CASES_PATCH)
	@failed=""; \
	for design in rtl $(BENCH_CASES_NETLISTS); do \
	  if [ "$$design" = rtl ]; then files="$(RTL_FILES)"; else files="$$design"; fi; \
	  tag=$$(basename "$$design" .v); \
	  for run in $(BENCH_CASES_RUNS); do \
	    plusargs="$${run//,/ } +period_ns=$(CLK_PERIOD)"; \
	    name=$$tag$$(echo "$$run" | tr -c 'A-Za-z0-9_\n' _); \
	    echo "bench-cases $$design $$plusargs"; \
	    start=$$(date +%s%N); \
	    if ( $(call simulate_design,$(BENCH_CASES_DIR)/$$name.log,$$plusargs,1,$$files) ); then \
	      echo "bench-cases: $$run on $$design passed in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	    else \
	      echo "bench-cases: $$run on $$design failed, see $(BENCH_CASES_DIR)/$$name.log"; failed="$$failed $$tag:$$run"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-cases: failed:$$failed"; exit 1; fi

# the same on the RTL, the synthesized and the placed or routed netlist
.PHONY: bench-cases-placed bench-cases-routed
bench-cases-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory bench-cases BENCH_CASES_NETLISTS="$(SYNTH_NETLIST) $(PLACED_NETLIST)"
bench-cases-routed: $(PNR_DIR)/final.v
	$(MAKE) --no-print-directory bench-cases BENCH_CASES_NETLISTS="$(SYNTH_NETLIST) $(PNR_DIR)/final.v"

# seen to fail: a copy of the synthesized netlist with every sg13g2_and2_1 made an sg13g2_or2_1
.PHONY: bench-cases-bad-netlist
bench-cases-bad-netlist: $(SYNTH_NETLIST)
	mkdir -p $(BENCH_CASES_DIR)/bad
	sed 's/\bsg13g2_and2_1 /sg13g2_or2_1 /' $(SYNTH_NETLIST) > $(BENCH_CASES_DIR)/bad/cwe_and_as_or.v
	! cmp -s $(SYNTH_NETLIST) $(BENCH_CASES_DIR)/bad/cwe_and_as_or.v
	@if $(MAKE) --no-print-directory bench-cases BENCH_CASES_NETLISTS=$(BENCH_CASES_DIR)/bad/cwe_and_as_or.v \
	    > $(BENCH_CASES_DIR)/bad/bench-cases.log 2>&1; then \
	  echo "bench-cases-bad-netlist: the faulty netlist passed"; exit 1; \
	fi; \
	failed=$$(grep "bench-cases: failed:" $(BENCH_CASES_DIR)/bad/bench-cases.log | grep -o "cwe_and_as_or:" | wc -l); \
	[ "$$failed" -eq $(words $(BENCH_CASES_RUNS)) ] \
	  || { echo "bench-cases-bad-netlist: $$failed of $(words $(BENCH_CASES_RUNS)) runs failed on the faulty netlist"; tail -n 20 $(BENCH_CASES_DIR)/bad/bench-cases.log; exit 1; }; \
	grep "bench-cases: failed:" $(BENCH_CASES_DIR)/bad/bench-cases.log | grep -q " rtl:" \
	  && { echo "bench-cases-bad-netlist: the RTL runs failed too"; exit 1; }; \
	grep "bench-cases: failed:" $(BENCH_CASES_DIR)/bad/bench-cases.log; \
	echo "bench-cases-bad-netlist: every run fails on the faulty netlist and passes on the RTL"
