# Included by the top Makefile after tools/tools.mk, which gives layout_stage.

MACRO_CLOCK := $(BUILD)/macro_clock
MACRO_CLOCK_MAX_SLEW_PS ?= 50
MACRO_CLOCK_TABLES := $(foreach mode,$(MODES),$(MACRO_CLOCK)/$(mode).txt)
MACRO_CLOCK_CHECK = python3 scripts/check_macro_clock.py $(MACRO_CLOCK_TABLES)

.PHONY: check-macro-clock check-macro-clock-bad

# The 133 MHz grade's constraints, so that the read paths are timed at 7.5 ns. The layout's files are no
# prerequisites, so that a missing one fails the check rather than start the layout flow.
$(MACRO_CLOCK)/func.txt: FLOW_SDC := constraints/func_133.sdc
$(MACRO_CLOCK)/bist.txt: FLOW_SDC := constraints/bist_133.sdc
$(MACRO_CLOCK)/shift.txt: FLOW_SDC := constraints/shift.sdc
$(MACRO_CLOCK)/capture.txt: FLOW_SDC := constraints/capture_133.sdc

$(MACRO_CLOCK)/%.txt: flow/macro_clock.tcl FORCE
	mkdir -p $(MACRO_CLOCK)
	MACRO_CLOCK_TABLE=$@ $(call layout_stage,flow/macro_clock.tcl,$(MACRO_CLOCK)/$*.log)

# every SRAM clock pin at the slow corner in every mode, with each macro's read data bank
check-macro-clock: $(MACRO_CLOCK_TABLES)
	$(MACRO_CLOCK_CHECK) --max-slew-ps $(MACRO_CLOCK_MAX_SLEW_PS)

# the same tables held to 10 ps must fail
check-macro-clock-bad: $(MACRO_CLOCK_TABLES)
	! $(MACRO_CLOCK_CHECK) --max-slew-ps 10 > $(MACRO_CLOCK)/bad.log
	grep '^FAIL' $(MACRO_CLOCK)/bad.log | head -3
	grep -q '^FAIL macro clock: func_133: .*/A_CLK slew [0-9.]* ps, over 10 ps$$' $(MACRO_CLOCK)/bad.log
