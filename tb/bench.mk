# graupel-seq testbench build and runs

BENCH_DIR ?= build/tb
BENCH_BINARY := $(BENCH_DIR)/obj/Vgraupel_tb
BENCH_THREADS ?= 2

# design.json gives the file lists once it exists
DESIGN_JSON ?= design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
else
BENCH_RTL := rtl/graupel_pkg.sv $(filter-out rtl/graupel_pkg.sv,$(wildcard rtl/*_pkg.sv)) \
             $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_FILES := tb/graupel_model.sv tb/graupel_bench.sv tb/graupel_die.sv tb/graupel_tb.sv
endif
BENCH_MODELS := $(wildcard sim/kit_models.f)

# one entry per run; keep in step with the bench section of design.json
BENCH_RUNS := \
  "+test=workload" \
  "+test=storm" \
  "+test=crc" \
  "+test=stall" \
  "+test=epoch" \
  "+test=resets" \
  "+test=reconfig" \
  "+test=directed" \
  "+test=random +seed=1" \
  "+test=random +seed=2" \
  "+test=powerup"

PERIOD_NS ?= 7.2727

VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -j $(BENCH_THREADS) --top graupel_tb

# The credit bench adds a probe that reads the scheduler's lane credit. It stays out of
# design.json, because the sign-off bench may not reach inside the design.
BENCH_CREDIT_DIR ?= build/tb-credit
BENCH_CREDIT_BINARY := $(BENCH_CREDIT_DIR)/obj/Vgraupel_tb
BENCH_PROBE := tb/credit_probe.sv
BENCH_BAD_OFFSETS := -10 10

.PHONY: bench bench-build bench-credit bench-credit-build bench-credit-bad

# build one bench: $(1) folder, $(2) extra files
define bench_build
	@mkdir -p $(1)
	verilator $(VERILATOR_FLAGS) $(if $(BENCH_MODELS),-f $(BENCH_MODELS)) $(BENCH_RTL) $(BENCH_FILES) $(2) \
	  -Mdir $(1)/obj -o Vgraupel_tb > $(1)/build.log 2>&1 \
	  || (tail -40 $(1)/build.log; exit 1)
endef

# Run every entry of the run list from folder $(1), printing each run's time and last
# line, and fail unless every run ends with BENCH PASS. $(2) is run on each log.
define bench_runs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(1)/obj/Vgraupel_tb $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-24s %6.1f s  %s\n' "$$name" "$$seconds" "$$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    failed=1; \
	  fi; \
	  $(2) \
	done; \
	grep -h '^FIGURE' $(1)/test=workload.log || failed=1; \
	exit $$failed
endef

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	$(call bench_build,$(BENCH_DIR),)

bench: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_DIR),)

bench-credit-build: $(BENCH_CREDIT_BINARY)

$(BENCH_CREDIT_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBE) $(BENCH_MODELS)
	$(call bench_build,$(BENCH_CREDIT_DIR),$(BENCH_PROBE))

# a run whose log does not show the probe's comparison has not checked the credit
bench-credit: $(BENCH_CREDIT_BINARY)
	$(call bench_runs,$(BENCH_CREDIT_DIR),grep -q '^credit: probed' $$log || { echo "  $$name: credit not probed"; failed=1; };)

# A credit offset down must fail the workload run on the lower bound, one up on the upper.
bench-credit-bad: $(BENCH_CREDIT_BINARY)
	@failed=0; \
	for offset in $(BENCH_BAD_OFFSETS); do \
	  case $$offset in -*) side=below;; *) side=above;; esac; \
	  log=$(BENCH_CREDIT_DIR)/credit_offset=$$offset.log; \
	  echo "credit offset $$offset: running workload"; \
	  timeout 120 $(BENCH_CREDIT_BINARY) +test=workload +credit_offset=$$offset +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  message=$$(grep -m1 "credit .* is $$side the bound of" $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH FAIL" ] && [ -n "$$message" ]; then \
	    echo "credit offset $$offset: workload fails as it must"; \
	    echo "  $$message"; \
	  else \
	    echo "credit offset $$offset: workload did not fail on the credit bounds ($$last)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# The resets run with the flush probe, which reads the aligner at the first cycle of every
# lane flush. Each lane reset that the run places in an event burst must meet an event of
# that burst at the aligner. The same run with those resets moved to the burst's third
# word (tests/cases/cut_reset_early.patch) must fail on that check.
BENCH_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BENCH_FLUSH_DIR ?= build/tb-flush-probe
BENCH_FLUSH_PROBE ?= tb/flush_probe.sv
BENCH_FLUSH_EARLY := tests/cases/cut_reset_early.patch
BENCH_FLUSH_EARLY_DIR := $(BENCH_FLUSH_DIR)-early

.PHONY: bench-flush-probe bench-flush-probe-bad

bench-flush-probe:
	@$(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) bench-credit-build BENCH_CREDIT_DIR=$(BENCH_FLUSH_DIR) \
	  BENCH_PROBE=$(BENCH_FLUSH_PROBE) DESIGN_JSON=$(DESIGN_JSON)
	@log=$(BENCH_FLUSH_DIR)/resets.log; \
	echo "flush-probe: running resets at $(PERIOD_NS) ns"; \
	timeout 120 $(BENCH_FLUSH_DIR)/obj/Vgraupel_tb +test=resets +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	grep -E 'words into an event burst|flush probe: lane|^ERROR' $$log; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	probed=$$(grep -c 'flush probe: lane .* takes back' $$log); \
	if [ "$$last" = "BENCH PASS" ] && [ "$$probed" = 4 ]; then \
	  echo "flush-probe: PASS, 4 lane resets met an event of the cut burst at the aligner"; \
	else \
	  echo "flush-probe: FAIL, $$probed of 4 placed resets met an event at the aligner ($$last)"; exit 1; \
	fi

bench-flush-probe-bad:
	rm -rf $(BENCH_FLUSH_EARLY_DIR)
	mkdir -p $(BENCH_FLUSH_EARLY_DIR)/tb
	cp $(BENCH_FILES) $(BENCH_FLUSH_PROBE) $(BENCH_FLUSH_EARLY_DIR)/tb/
	patch -s -p1 -d $(BENCH_FLUSH_EARLY_DIR) < $(BENCH_FLUSH_EARLY)
	@$(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) bench-credit-build BENCH_CREDIT_DIR=$(BENCH_FLUSH_EARLY_DIR) \
	  BENCH_PROBE=$(BENCH_FLUSH_EARLY_DIR)/tb/$(notdir $(BENCH_FLUSH_PROBE)) DESIGN_JSON=$(DESIGN_JSON) \
	  BENCH_FILES="$(addprefix $(BENCH_FLUSH_EARLY_DIR)/tb/,$(notdir $(BENCH_FILES)))"
	@log=$(BENCH_FLUSH_EARLY_DIR)/resets.log; \
	echo "flush-probe: running resets at $(PERIOD_NS) ns with the lane resets placed early"; \
	timeout 120 $(BENCH_FLUSH_EARLY_DIR)/obj/Vgraupel_tb +test=resets +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	message=$$(grep -m1 'found no event of it at the aligner' $$log); \
	if [ "$$last" = "BENCH FAIL" ] && [ -n "$$message" ]; then \
	  echo "flush-probe: resets placed early fail as they must"; echo "  $$message"; \
	else \
	  echo "flush-probe: resets placed early were not caught ($$last)"; exit 1; \
	fi
