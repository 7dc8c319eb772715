# Gate-level runs of the C1 bench, and the runs that show the clip timing to have moved. They take the
# bench of the design description that the make reads, so they are run as make c1-bench-netlists and
# make c1-clip-timing-swap. No netlist is a prerequisite, because a make of C1 would start a layout to
# bring one up to date. A netlist that is missing fails the target.
ifeq ($(REVISION),c1)

# every run of the C1 bench on each netlist
C1_BENCH_NETLISTS ?= build/c1/eco/cwe_eco.v build/c1/pnr/final.v
C1_NETLIST_BENCH_DIR := build/c1/bench/netlists

.PHONY: bench-netlists
bench-netlists: $(BENCH_FILES)
	@mkdir -p $(C1_NETLIST_BENCH_DIR); failed=""; \
	for netlist in $(C1_BENCH_NETLISTS); do \
	  tag=$$(echo "$${netlist%.v}" | tr -c 'A-Za-z0-9_\n' _); \
	  if [ ! -f "$$netlist" ]; then echo "bench-netlists: no netlist $$netlist"; failed="$$failed $$netlist"; continue; fi; \
	  for run in $(BENCH_RUNS); do \
	    plusargs="$${run//,/ } +period_ns=$(CLK_PERIOD)"; \
	    log=$(C1_NETLIST_BENCH_DIR)/$$tag$$(echo "$$run" | tr -c 'A-Za-z0-9_\n' _).log; \
	    start=$$(date +%s%N); \
	    if ( $(call simulate_design,$$log,$$plusargs,1,$$netlist) ) > /dev/null; then \
	      verdict=passed; \
	    else \
	      verdict="FAILED, see $$log"; failed="$$failed $$tag:$$run"; \
	    fi; \
	    echo "bench-netlists: $$run on $$netlist $$verdict in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-netlists: failed:$$failed"; exit 1; fi; \
	echo "bench-netlists: every run passed on $(C1_BENCH_NETLISTS)"

# The on-time bench must fail on C1 and the C1 bench on C0, each in its clip run, while each passes on
# its own revision in the same target. A failure counts as expected only when the bench reached its
# verdict and read a CLIP_COUNT that differs from the model, so a run that cannot start or stops early
# fails the target.
C1_SWAP_C1_NETLIST ?= build/c1/pnr/final.v
C1_SWAP_C0_NETLIST ?= build/c0/pnr/final.v
C1_SWAP_DIR := build/c1/bench/swap
ONTIME_BENCH_FILES := $(patsubst $(C1_DIR)/bench/%,%,$(BENCH_FILES))
ONTIME_CLIP_RUN := +test=clip_skip,+seed=10
LATE_CLIP_RUN := +test=late_clip,+seed=12
C1_SWAP_CASES := ontime:c1:fail late:c0:fail ontime:c0:pass late:c1:pass

.PHONY: clip-timing-swap
clip-timing-swap: $(BENCH_FILES) $(ONTIME_BENCH_FILES)
	@mkdir -p $(C1_SWAP_DIR); failed=""; \
	for case in $(C1_SWAP_CASES); do \
	  bench=$${case%%:*}; rest=$${case#*:}; revision=$${rest%%:*}; expected=$${rest#*:}; \
	  case $$bench in ontime) files="$(ONTIME_BENCH_FILES)"; run=$(ONTIME_CLIP_RUN);; *) files="$(BENCH_FILES)"; run=$(LATE_CLIP_RUN);; esac; \
	  case $$revision in c1) netlist=$(C1_SWAP_C1_NETLIST);; *) netlist=$(C1_SWAP_C0_NETLIST);; esac; \
	  what="$$bench bench, $$run on $$netlist"; \
	  log=$(C1_SWAP_DIR)/$${bench}_on_$$revision.log; \
	  if [ ! -f "$$netlist" ]; then echo "clip-timing-swap: $$what: no netlist"; failed="$$failed $$bench:$$revision"; continue; fi; \
	  plusargs="$${run//,/ } +period_ns=$(CLK_PERIOD)"; \
	  start=$$(date +%s%N); \
	  if ( $(let BENCH_FILES,$$files,$(call simulate_design,$$log,$$plusargs,1,$$netlist)) ) > /dev/null; then \
	    outcome=pass; \
	  elif tail -n 1 $$log | grep -qx 'BENCH FAIL' && grep -q 'CLIP_COUNT reads' $$log; then \
	    outcome=fail; \
	  else \
	    outcome=broken; \
	  fi; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  case $$outcome:$$expected in \
	    pass:pass) echo "clip-timing-swap: $$what passed, as it must ($$took ms)";; \
	    fail:fail) echo "clip-timing-swap: $$what failed on CLIP_COUNT, as it must ($$took ms)";; \
	    broken:*) echo "clip-timing-swap: $$what reached no verdict, see $$log ($$took ms)"; failed="$$failed $$bench:$$revision";; \
	    *) echo "clip-timing-swap: $$what gave $$outcome, $$expected expected, see $$log ($$took ms)"; failed="$$failed $$bench:$$revision";; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "clip-timing-swap: FAIL:$$failed"; exit 1; fi; \
	echo "clip-timing-swap: PASS"

endif
