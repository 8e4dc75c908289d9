# BENCH WITH THE RTL ASSERTIONS
# The runs of design.json in a Verilator build with --assert; a run fails on any assertion.
BENCH_ASSERT_DIR ?= build/bench-assert
BENCH_ASSERT_CASES = $(sort $(wildcard tests/cases/assert_*.patch))

.PHONY: bench-assert bench-assert-bad

bench-assert:
	THREADS=$(THREADS) bash tb/run_bench.sh $(BENCH_ASSERT_DIR)/rac

# Each patch breaks the RTL so that an assertion fires, and the bench must fail with the lines its header expects
bench-assert-bad:
	@[ -n "$(BENCH_ASSERT_CASES)" ] || { echo "bench-assert-bad: no tests/cases/assert_*.patch"; exit 1; }
	@mkdir -p $(BENCH_ASSERT_DIR)
	@wrong=0; for case in $(BENCH_ASSERT_CASES); do \
	  out=$(BENCH_ASSERT_DIR)/$$(basename $$case .patch); \
	  if THREADS=$(THREADS) bash tb/run_bench.sh $$out $$case > $$out.txt 2>&1; then \
	    echo "$$case: the bench passed"; wrong=1; continue; fi; \
	  bash scripts/expect_lines.sh $$case $$out.txt || wrong=1; \
	done; [ $$wrong -eq 0 ]

# RATES
# The rates run measures the random-order and one-bank workloads, and sign-off does not run it.
RATES_DIR ?= build/rates

.PHONY: rates

rates:
	BENCH_RUNS=+test=rates THREADS=$(THREADS) bash tb/run_bench.sh $(RATES_DIR)

# STALL PROBE
# Counts the response tap's stall causes under atomics alone on a probed copy of the bench; a diagnostic only.
.PHONY: stall-probe

stall-probe:
	THREADS=$(THREADS) bash scripts/stall_probe/run.sh build/stall-probe
