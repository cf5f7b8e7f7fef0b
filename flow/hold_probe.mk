# The longhold run with the hold probe, which reads the ticks that each count
# of the scheduler has left when a request starts it. The early count after
# the hold that follows a count restarted 100 times in a pause must end
# before the die's limit, and after 300 limits in a pause a request just
# before the die's next limit must get no event grant. The same holdbackdate
# case with the die's limit taken 300 ticks early must fail. The targets
# ending in -again build the probe bench afresh from the copy of the sources
# as it stands, for the faults that the sign-off configurations plant in
# that copy. One set of targets for each part, on its own copy.

.PHONY: r15-hold-probe r15-hold-probe-bad r15-hold-probe-again grade-hold-probe grade-hold-probe-bad \
	grade-hold-probe-again lp-hold-probe lp-hold-probe-bad lp-hold-probe-again

# $(1) name, $(2) source copy, $(3) build folder, $(4) clock period
define hold_probe_targets
$(3)/obj/Vgraupel_tb: $(2)/design.json
	$$(MAKE) --no-print-directory -f $(2)/tb/bench.mk bench-credit-build DESIGN_JSON=$(2)/design.json \
		BENCH_CREDIT_DIR=$(3) BENCH_PROBE=$(2)/tb/hold_probe.sv

$(1)-hold-probe: $(3)/obj/Vgraupel_tb scripts/hold_probe_check.py
	timeout 300 $(3)/obj/Vgraupel_tb +test=longhold +period_ns=$(4) > $(3)/longhold.log 2>&1; \
		python3 scripts/hold_probe_check.py $(3)/longhold.log

$(1)-hold-probe-again: scripts/hold_probe_check.py
	rm -rf $(3)
	$$(MAKE) --no-print-directory -f $(2)/tb/bench.mk bench-credit-build DESIGN_JSON=$(2)/design.json \
		BENCH_CREDIT_DIR=$(3) BENCH_PROBE=$(2)/tb/hold_probe.sv
	timeout 300 $(3)/obj/Vgraupel_tb +test=longhold +period_ns=$(4) > $(3)/longhold.log 2>&1; \
		python3 scripts/hold_probe_check.py $(3)/longhold.log

$(1)-hold-probe-bad: $(3)/obj/Vgraupel_tb scripts/hold_probe_check.py
	timeout 300 $(3)/obj/Vgraupel_tb +test=holdbackdate +holdbackdate_shift=300 +period_ns=$(4) \
		> $(3)/holdbackdate_shift.log 2>&1; \
		python3 scripts/hold_probe_check.py $(3)/holdbackdate_shift.log > $(3)/holdbackdate_shift.check; \
		status=$$$$?; cat $(3)/holdbackdate_shift.check; \
		if [ $$$$status -ne 0 ] && grep -q "ticks after the die's limit" $(3)/holdbackdate_shift.log; then \
			echo "$(1)-hold-probe: a die's limit taken 300 ticks early fails as it must"; \
		else echo "$(1)-hold-probe: a die's limit taken 300 ticks early was not caught"; exit 1; fi
endef

$(eval $(call hold_probe_targets,r15,$(R15_SRC),$(R15_DIR)/tb-hold-probe,$(PERIOD_NS)))
$(eval $(call hold_probe_targets,grade,$(GRADE_SRC),$(GRADE_DIR)/tb-hold-probe,$(GRADE_PERIOD)))
$(eval $(call hold_probe_targets,lp,$(LP_SRC),$(LP_DIR)/tb-hold-probe,$(PERIOD_NS)))
