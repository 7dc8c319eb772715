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
# its own revision in the same target. A run that cannot start or stops early fails the target.
C1_SWAP_C1_NETLIST ?= build/c1/pnr/final.v
C1_SWAP_C0_NETLIST ?= build/c0/pnr/final.v
C1_SWAP_DIR := build/c1/bench/swap
ONTIME_BENCH_FILES := $(patsubst $(C1_DIR)/bench/%,%,$(BENCH_FILES))
ONTIME_CLIP_RUN := +test=clip_skip,+seed=10
LATE_CLIP_RUN := +test=late_clip,+seed=12
C1_SWAP_CASES := ontime:c1:fail late:c0:fail ontime:c0:pass late:c1:pass

# A failed run is the clip timing's only when the first result that the bench finds wrong has a CLIP_COUNT
# error and every error in the log is a CLIP_COUNT error or one that other snapshots taken bring with it
# (the weights, SCALE, STATUS.EMPTY and the model's check of each output). The bench reads the weights of
# a result before its CLIP_COUNT, and the outputs go wrong once the first weights swap in, so the first
# error of a log is never the CLIP_COUNT one. The judgement prints why it rejects a log.
C1_SWAP_CLIP_ONLY = awk ' \
	function result(line) { line = substr(line, index(line, ": tb: ") + 6); sub(/: [^:]*$$/, "", line); return line } \
	/^ERROR: / { \
	  if ($$0 ~ /: tb: .*: CLIP_COUNT reads [0-9]+, expected [0-9]+$$/) { clipped[result($$0)] = 1; clips++ } \
	  else if ($$0 !~ /: tb: .*: (WEIGHT[0-9]+ reads [0-9a-f]+, expected [0-9a-f]+|SCALE reads [0-9a-f]+, expected s [0-9]+ dlane [0-9]+|STATUS\.EMPTY [01], expected [01])$$/ && \
	    $$0 !~ /: model: cycle [0-9]+: output of the frame at cycle [0-9]+ is [0-9a-f]+ \(q,i\), expected one of [0-9a-f ]+$$/ && other == "") { other = $$0 }; \
	  if (first == "" && $$0 ~ /: tb: /) { first = result($$0) } } \
	END { \
	  if (!clips) { reason = "no CLIP_COUNT error" } \
	  else if (other != "") { reason = "an error of another kind: " other } \
	  else if (!(first in clipped)) { reason = "the first result found wrong (" first ") has no CLIP_COUNT error" }; \
	  if (reason != "") { print reason; exit 1 } }'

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
	  elif ! tail -n 1 $$log | grep -qx 'BENCH FAIL'; then \
	    outcome=broken; \
	  elif reason=$$($(C1_SWAP_CLIP_ONLY) $$log); then \
	    outcome=fail; \
	  else \
	    outcome=other; \
	  fi; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  case $$outcome:$$expected in \
	    pass:pass) echo "clip-timing-swap: $$what passed, as it must ($$took ms)";; \
	    fail:fail) echo "clip-timing-swap: $$what failed on the clip timing alone, as it must ($$took ms)";; \
	    broken:*) echo "clip-timing-swap: $$what reached no verdict, see $$log ($$took ms)"; failed="$$failed $$bench:$$revision";; \
	    other:*) echo "clip-timing-swap: $$what failed, but not on the clip timing alone: $$reason ($$took ms)"; failed="$$failed $$bench:$$revision";; \
	    *) echo "clip-timing-swap: $$what gave $$outcome, $$expected expected, see $$log ($$took ms)"; failed="$$failed $$bench:$$revision";; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "clip-timing-swap: FAIL:$$failed"; exit 1; fi; \
	echo "clip-timing-swap: PASS"

# The judgement on copies of the logs of the two runs that must fail: as they are, which must count as the
# clip timing's, and with an error of another kind put ahead of the first CLIP_COUNT error, without any
# CLIP_COUNT error, and with a weight error of another result ahead of every other error, each of which
# must not.
C1_SWAP_FAILED_LOGS := $(foreach case,$(filter %:fail,$(C1_SWAP_CASES)),$(C1_SWAP_DIR)/$(word 1,$(subst :, ,$(case)))_on_$(word 2,$(subst :, ,$(case))).log)
C1_SWAP_BAD_DIR := $(C1_DIR)/bad_swap
C1_SWAP_BAD_CASES := as_is:0 other_kind:1 no_clip_count:1 other_result_first:1

.PHONY: clip-timing-swap-bad
clip-timing-swap-bad:
	@mkdir -p $(C1_SWAP_BAD_DIR); failed=""; \
	for log in $(C1_SWAP_FAILED_LOGS); do \
	  test -f $$log || { echo "clip-timing-swap-bad: $$log does not exist (make c1-clip-timing-swap)"; exit 1; }; \
	  for case in $(C1_SWAP_BAD_CASES); do \
	    name=$${case%%:*}; expected=$${case#*:}; copy=$(C1_SWAP_BAD_DIR)/$$(basename $$log .log)_$$name.log; \
	    case $$name in \
	      as_is) cp $$log $$copy;; \
	      other_kind) sed -E '0,/: CLIP_COUNT reads /s/^(.*: )CLIP_COUNT reads [0-9]+, expected [0-9]+$$/\1STATUS.DONE 0, expected 1\n&/' $$log > $$copy;; \
	      no_clip_count) grep -v ': CLIP_COUNT reads ' $$log > $$copy;; \
	      other_result_first) sed '1i ERROR: tb/cwe_tb.sv:144: tb: a result without a CLIP_COUNT error: WEIGHT0 reads 00000400, expected 00000401' $$log > $$copy;; \
	    esac || exit 1; \
	    reason=$$($(C1_SWAP_CLIP_ONLY) $$copy); status=$$?; \
	    if [ $$status -ne $$expected ]; then \
	      echo "clip-timing-swap-bad: $$copy gave exit $$status, not $$expected $$reason"; failed="$$failed $$copy"; \
	    elif [ $$status -eq 0 ]; then \
	      echo "clip-timing-swap-bad: $$copy counts as a clip timing failure, as it must"; \
	    else \
	      echo "clip-timing-swap-bad: $$copy is rejected, as it must: $$reason"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "clip-timing-swap-bad: FAIL:$$failed"; exit 1; fi; \
	echo "clip-timing-swap-bad: PASS"

endif
