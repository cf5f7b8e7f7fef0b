# Lane flush fan-out

FANOUT_SRC ?= build/r15/src
FANOUT_NAME ?= $(subst /,-,$(patsubst build/%,%,$(patsubst %/src,%,$(FANOUT_SRC))))
FANOUT_BAD_SRC ?= build/eco/v4/src
FANOUT_DIR := build/flush-fanout
FANOUT_LIBERTY ?= $(SYNTH_LIB_FILES)
FANOUT_YOSYS ?= yosys

FANOUT_CHECK = python3 scripts/flush_fanout.py --yosys $(FANOUT_YOSYS) $(addprefix --liberty ,$(FANOUT_LIBERTY))

.PHONY: flush-fanout flush-fanout-bad

# every register that takes a lane's raw flush must be forced by it
flush-fanout: $(FANOUT_SRC)/design.json
	$(FANOUT_CHECK) --out $(FANOUT_DIR)/$(FANOUT_NAME) $(FANOUT_SRC)

# Release 1.2 pushes the write buffer with the raw flush, so the check must
# fail on its copy and name the write buffer or the aligner.
flush-fanout-bad: $(FANOUT_BAD_SRC)/design.json
	mkdir -p $(FANOUT_DIR)/bad
	$(FANOUT_CHECK) --out $(FANOUT_DIR)/bad $(FANOUT_BAD_SRC) > $(FANOUT_DIR)/bad/check.log 2>&1; \
		echo $$? > $(FANOUT_DIR)/bad/status
	@grep -E '^(flush-fanout: lane|  unforced  lane 0 .*(u_write_buffer|u_aligner)|PASS|FAIL)' $(FANOUT_DIR)/bad/check.log
	@test "$$(cat $(FANOUT_DIR)/bad/status)" != 0 \
		&& tail -1 $(FANOUT_DIR)/bad/check.log | grep -q '^FAIL flush-fanout: .* endpoints take the raw flush' \
		&& grep -qE '^  unforced .*(u_write_buffer|u_aligner)' $(FANOUT_DIR)/bad/check.log \
		|| { echo "FAIL flush-fanout-bad: the check did not find the raw flush in release 1.2's write buffer"; exit 1; }
	@echo "PASS flush-fanout-bad: the check failed on release 1.2's RTL at the write buffer, as it must"
