.PHONY: bench bench-one

bench:
	scripts/run_bench.sh

bench-one:
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=run"; exit 1; }
	scripts/run_bench.sh $(TEST)

# the bench on the RTL as it was before the port stage's review, with the SRAM models as they are
# now: random and directed must fail on its egress FIFOs, which lose a word that the models no
# longer hold, and reset_fab on its reset order. The target passes only if all three fail.
BAD_RTL ?= 93a17c7
BAD_TREE ?= build/bench_bad
BAD_OBJ ?= bad

.PHONY: bench-bad
bench-bad:
	@rm -rf $(BAD_TREE) && mkdir -p $(BAD_TREE)/tree
	@git archive $(BAD_RTL) rtl | tar -x -C $(BAD_TREE)/tree && cp -r sim $(BAD_TREE)/tree/
	@DUT_ROOT=$(BAD_TREE)/tree BENCH_OBJ=$(BAD_OBJ) scripts/run_bench.sh random directed reset_fab \
		> $(BAD_TREE)/bench.log 2>&1; cat $(BAD_TREE)/bench.log
	@failed=$$(grep -c '^[a-z_]* *FAIL ' $(BAD_TREE)/bench.log); \
	if [ "$$failed" = 3 ]; then echo "bench-bad: PASS, random, directed and reset_fab fail on $(BAD_RTL)"; \
	else echo "bench-bad: FAIL, $$failed of 3 runs fail on $(BAD_RTL)"; exit 1; fi

# the bench on copies of the RTL with one fault each (tests/cases/bench_faults), which passes only
# if every run that a fault names fails on it
.PHONY: bench-faults
bench-faults:
	@scripts/bench_faults.sh

# unit bench of the FIFO in the block's two configurations, and the same bench on copies of the
# FIFO with one fault each (tests/cases/fifo_faults), which passes only if every run fails on every copy
FIFO_SEEDS ?= 1 2 3 4 5 6 7 8
FIFO_BAD_SEEDS ?= 1 2

.PHONY: fifo-bench fifo-bench-bad
fifo-bench:
	@FIFO_SEEDS="$(FIFO_SEEDS)" scripts/run_fifo_bench.sh

fifo-bench-bad:
	@FIFO_BAD_SEEDS="$(FIFO_BAD_SEEDS)" scripts/fifo_bench_bad.sh
