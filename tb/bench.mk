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

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) $(if $(BENCH_MODELS),-f $(BENCH_MODELS)) $(BENCH_RTL) $(BENCH_FILES) \
	  -Mdir $(BENCH_DIR)/obj -o Vgraupel_tb > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# every run must end with BENCH PASS; its last line is printed either way
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BINARY) $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-24s %6.1f s  %s\n' "$$name" "$$seconds" "$$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    failed=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/test=workload.log || failed=1; \
	exit $$failed
