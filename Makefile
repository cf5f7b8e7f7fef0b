# graupel-seq build

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

CONFIG := signoff/graupel_seq.toml

.PHONY: all ci lint signoff signoff-ci signoff-early model clean

all: place

include flow/flow.mk
include tb/bench.mk
-include model/model.mk

RTL_LINT_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# lint the whole design with the kit's models
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -f sim/kit_models.f $(RTL_LINT_FILES) \
		--top-module graupel_seq 2>&1 | grep -v 'libs.ref' | grep -E '^%(Warning|Error)' \
		| tee build/lint.log; test ! -s build/lint.log || ! grep -q '^%Error' build/lint.log

# checks on every landing
ci: signoff-ci place check-floorplan check-floorplan-bad signoff-early

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-ci

signoff-early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff-early

clean:
	rm -rf build/*
