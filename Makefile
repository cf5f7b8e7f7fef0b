# graupel-seq build

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

CONFIG := signoff/graupel_seq.toml

.PHONY: all ci ci-signoff ci-layout ci-benches ci-lp lint signoff release signoff-ci signoff-ci-grade signoff-ci-lp \
	handoff-views model clean

all: place

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include flow/eco.mk
include flow/eco_v4.mk
include flow/grade.mk
include flow/grade_bench.mk
include flow/lp.mk
include flow/r15.mk
include scripts/flush_fanout.mk
include tb/bench.mk
include flow/hold_probe.mk
include scripts/power.mk
include scripts/clock_levels.mk
-include model/model.mk

RTL_LINT_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# lint the whole design with the kit's models
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -f sim/kit_models.f $(RTL_LINT_FILES) \
		--top-module graupel_seq 2>&1 | grep -v 'libs.ref' | grep -E '^%(Warning|Error)' \
		| tee build/lint.log; test ! -s build/lint.log || ! grep -q '^%Error' build/lint.log

# Checks on every landing, on the delivered parts of release 1.8: the
# testbench, coverage and mutants of the 137.5 MHz part under the sign-off
# command, and the lock, design file and testbench of the 160 MHz grade and
# the low-power revision; the part's flow through placement, the floorplan
# and scan rule check and its failing case, the early sign-off on the
# placed layout and equivalence of the placed netlist; the credit, limit,
# flush and hold probe benches of the part and the grade with their failing
# cases, and the flush fan-out check with its failing case on release 1.2's
# RTL;
# the revision's RTL against the part's, and its flow through placement
# and equivalence of its placed netlist. The patched sources are made
# first. The four groups below then run side by side, since they share no
# folder, each printing its output when it ends.
CI_GROUPS := ci-signoff ci-layout ci-benches ci-lp

ci:
	$(MAKE) --no-print-directory v4-sources r15-sources grade-sources lp-sources
	$(MAKE) --no-print-directory -k -j 4 --output-sync=recurse $(CI_GROUPS)

ci-signoff:
	$(MAKE) --no-print-directory -j 1 signoff-ci signoff-ci-grade

ci-lp:
	$(MAKE) --no-print-directory -j 1 signoff-ci-lp lp-rtl-same lp-equivalence-place

ci-layout:
	$(MAKE) --no-print-directory -j 1 r15-place r15-check-floorplan r15-check-floorplan-bad r15-signoff-early \
		r15-equivalence-place

ci-benches:
	$(MAKE) --no-print-directory -j 1 r15-bench-credit r15-limit-probe r15-limit-probe-bad r15-flush-probe \
		r15-flush-probe-bad r15-hold-probe r15-hold-probe-bad flush-fanout flush-fanout-bad grade-bench-credit \
		grade-limit-probe grade-limit-probe-bad grade-flush-probe grade-flush-probe-bad grade-hold-probe \
		grade-hold-probe-bad

signoff-ci: r15-sources
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci

# the grade's lock, design file and bench at 6.25 ns
signoff-ci-grade: grade-sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 4 --out build/signoff-ci-grade

# the low-power revision's lock, design file and bench
signoff-ci-lp: lp-sources
	signoff run $(LP_CONFIG) --only lock,design,bench -j 4 --out build/signoff-ci-lp

# Project checks that the sign-off command does not make, each a make
# target of its own under scripts/.
SIGNOFF_SCRIPTS ?= lane-timing core-skew scan-flush reset-check cell-count check-views views-timing clock-paths

# Full sign-off of the three delivered parts of release 1.8: the 137.5 MHz
# part, the 160 MHz grade and the low-power revision, each laid out from
# its own synthesis, three flows side by side, each a serial make at its own
# fixed thread count, with their hand-off views, and release 1.0's floorplan,
# whose ports, pins and outline the parts keep. The sign-off command then
# runs on the three configurations side by side, while the project's own
# checks run on each layout. The checks run even when the command fails,
# and any failure fails the target. Once the command has ended, the
# hand-off views of each layout are timed against its slack.
SIGNOFF_FLAGS ?= -j 3

# Sign-off runs at once. Five side by side took the machine's 48 GB, with
# about 5.5 GB for each run's own process and more for its tools.
SIGNOFF_PARALLEL ?= 4
SIGNOFF_RUNS := graupel_seq:$(CONFIG) graupel_seq_160:$(GRADE_CONFIG) graupel_seq_lp:$(LP_CONFIG)

signoff:
	rm -rf build/flow build/stamps build/handoff build/equivalence build/eco build/r15 build/grade160 build/lp \
		build/flush-fanout build/signoff
	status=0; \
	for goals in "floorplan r15-gds r15-handoff" "grade-gds grade-handoff" "lp-gds lp-handoff"; do \
		$(MAKE) -j 1 $$goals & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status
	mkdir -p build/signoff
	( for run in $(SIGNOFF_RUNS); do \
		while [ "$$(jobs -rp | wc -l)" -ge $(SIGNOFF_PARALLEL) ]; do wait -n; done; \
		name=$${run%%:*}; \
		( signoff run $${run#*:} $(SIGNOFF_FLAGS) --out build/signoff/$$name > build/signoff/$$name.log 2>&1; \
		  echo $$? > build/signoff/$$name.status ) & \
	done; wait ) & \
	status=0; \
	$(MAKE) -k r15-checks r15-equivalence r15-paths r15-bench-credit r15-limit-probe r15-limit-probe-bad \
		r15-flush-probe r15-flush-probe-bad r15-hold-probe r15-hold-probe-bad r15-port-buffers r15-picture \
		flush-fanout flush-fanout-bad || status=1; \
	$(MAKE) -k grade-checks grade-equivalence grade-paths grade-bench-credit grade-limit-probe grade-limit-probe-bad \
		grade-flush-probe grade-hold-probe grade-hold-probe-bad grade-port-buffers grade-picture || status=1; \
	$(MAKE) -k lp-checks lp-scan-gate-bad lp-equivalence lp-paths lp-rtl-same lp-hold-probe lp-port-buffers \
		lp-port-buffers-bad lp-picture || status=1; \
	wait; \
	$(MAKE) -k views-agreement views-agreement-bad $(R15_CHECK_VARS) SIGNOFF_TIMING=build/signoff/graupel_seq/timing \
		|| status=1; \
	$(MAKE) -k views-agreement $(GRADE_CHECK_VARS) SIGNOFF_TIMING=build/signoff/graupel_seq_160/timing || status=1; \
	$(MAKE) -k views-agreement $(LP_CHECK_VARS) SIGNOFF_TIMING=build/signoff/graupel_seq_lp/timing || status=1; \
	for run in $(SIGNOFF_RUNS); do \
		name=$${run%%:*}; \
		echo "== sign-off of $$name"; grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' build/signoff/$$name.log; \
		test "$$(cat build/signoff/$$name.status)" = 0 || status=1; \
	done; \
	exit $$status

# the same under the release bars, with nothing left open
release:
	$(MAKE) signoff SIGNOFF_FLAGS="-j 3 --release"

# every hand-off view of the three parts, with the lane timing reports and
# the manifests
handoff-views:
	$(MAKE) r15-handoff grade-handoff lp-handoff

clean:
	rm -rf build/*
