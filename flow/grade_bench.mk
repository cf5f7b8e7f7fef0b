# 160 MHz grade testbench

GRADE_BENCH_DIR := $(GRADE_DIR)/tb
GRADE_BENCH_CREDIT_DIR := $(GRADE_DIR)/tb-credit
GRADE_LIMIT_PROBE_DIR := $(GRADE_DIR)/tb-limit-probe
GRADE_LIMIT_PROBE_BINARY := $(GRADE_LIMIT_PROBE_DIR)/obj/Vgraupel_tb

.PHONY: grade-bench grade-bench-credit grade-limit-probe grade-limit-probe-bad grade-flush-probe \
	grade-flush-probe-bad grade-resets-seed8

# run the testbench on the grade's copy at its period, then with the credit probe
grade-bench: $(GRADE_SRC)/design.json
	$(MAKE) --no-print-directory -f $(GRADE_SRC)/tb/bench.mk bench DESIGN_JSON=$(GRADE_SRC)/design.json \
		BENCH_DIR=$(GRADE_BENCH_DIR) PERIOD_NS=$(GRADE_PERIOD)

grade-bench-credit: $(GRADE_SRC)/design.json
	$(MAKE) --no-print-directory -f $(GRADE_SRC)/tb/bench.mk bench-credit DESIGN_JSON=$(GRADE_SRC)/design.json \
		BENCH_CREDIT_DIR=$(GRADE_BENCH_CREDIT_DIR) BENCH_PROBE=$(GRADE_SRC)/tb/credit_probe.sv \
		PERIOD_NS=$(GRADE_PERIOD)

# Build the limit run with the probe that reads the scheduler. Every placed
# grant and idle must land in the cycle intended, and the same run with every
# placed tick one cycle late must fail.
$(GRADE_LIMIT_PROBE_BINARY): $(GRADE_SRC)/design.json
	$(MAKE) --no-print-directory -f $(GRADE_SRC)/tb/bench.mk bench-credit-build DESIGN_JSON=$(GRADE_SRC)/design.json \
		BENCH_CREDIT_DIR=$(GRADE_LIMIT_PROBE_DIR) BENCH_PROBE=$(GRADE_SRC)/tb/limit_probe.sv

grade-limit-probe: $(GRADE_LIMIT_PROBE_BINARY) scripts/limit_probe_check.py
	timeout 120 $(GRADE_LIMIT_PROBE_BINARY) +test=limit +period_ns=$(GRADE_PERIOD) \
		> $(GRADE_LIMIT_PROBE_DIR)/limit.log 2>&1; \
		python3 scripts/limit_probe_check.py $(GRADE_LIMIT_PROBE_DIR)/limit.log

grade-limit-probe-bad: $(GRADE_LIMIT_PROBE_BINARY) scripts/limit_probe_check.py
	timeout 120 $(GRADE_LIMIT_PROBE_BINARY) +test=limit +limit_misplace=1 +period_ns=$(GRADE_PERIOD) \
		> $(GRADE_LIMIT_PROBE_DIR)/limit_misplace.log 2>&1; \
		python3 scripts/limit_probe_check.py $(GRADE_LIMIT_PROBE_DIR)/limit_misplace.log \
		> $(GRADE_LIMIT_PROBE_DIR)/limit_misplace.check; \
		status=$$?; cat $(GRADE_LIMIT_PROBE_DIR)/limit_misplace.check; \
		if [ $$status -ne 0 ] && grep -q "^FAIL limit-probe: lane 0: missing 'event grant issued 0 cycles" \
			$(GRADE_LIMIT_PROBE_DIR)/limit_misplace.check; then \
			echo "grade-limit-probe: ticks placed a cycle late fail as they must"; \
		else echo "grade-limit-probe: ticks placed a cycle late were not caught"; exit 1; fi

# the resets run with the flush probe on the grade's copy, and with its lane
# resets placed too early
GRADE_FLUSH_VARS = DESIGN_JSON=$(GRADE_SRC)/design.json BENCH_FLUSH_DIR=$(GRADE_DIR)/tb-flush-probe \
	BENCH_FLUSH_PROBE=$(GRADE_SRC)/tb/flush_probe.sv PERIOD_NS=$(GRADE_PERIOD)

grade-flush-probe: $(GRADE_SRC)/design.json
	$(MAKE) --no-print-directory -f $(GRADE_SRC)/tb/bench.mk bench-flush-probe $(GRADE_FLUSH_VARS)

grade-flush-probe-bad: $(GRADE_SRC)/design.json
	$(MAKE) --no-print-directory -f $(GRADE_SRC)/tb/bench.mk bench-flush-probe-bad $(GRADE_FLUSH_VARS)

# The resets run with seed 8, built afresh from the grade's sources. Its
# traffic puts lane 0's reset in the middle of the run into a burst whose
# first event has reached the aligner, besides the bursts that the run cuts
# on every lane at its end. The target has no prerequisite, so that it runs
# on the sources as they stand, a planted fault included.
GRADE_SEED_RUN_DIR := $(GRADE_DIR)/tb-resets-seed8

grade-resets-seed8:
	rm -rf $(GRADE_SEED_RUN_DIR)
	$(MAKE) --no-print-directory -f $(GRADE_SRC)/tb/bench.mk bench-build DESIGN_JSON=$(GRADE_SRC)/design.json \
		BENCH_DIR=$(GRADE_SEED_RUN_DIR) BENCH_THREADS=4
	timeout 120 $(GRADE_SEED_RUN_DIR)/obj/Vgraupel_tb +test=resets +seed=8 +period_ns=$(GRADE_PERIOD) \
		> $(GRADE_SEED_RUN_DIR)/run.log 2>&1; \
		grep -m 3 '^ERROR' $(GRADE_SEED_RUN_DIR)/run.log; \
		last=$$(grep -v '^- ' $(GRADE_SEED_RUN_DIR)/run.log | tail -1); \
		echo "grade-resets-seed8: $$last"; test "$$last" = "BENCH PASS"
