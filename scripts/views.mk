# Included by the top Makefile after tools/tools.mk, which gives TOP, BUILD, PNR, THREADS and PLATFORM_DIR.

SIGNOFF_OUT ?= build/signoff/$(TOP)
VIEWS_OUT ?= $(BUILD)/checks/views
CHECK_VIEWS = python3 scripts/check_views.py --top $(TOP) --netlist $(BUILD)/$(TOP).v \
	--power-netlist $(BUILD)/$(TOP)_power.v --liberty $(BUILD)/$(TOP)_slow.lib \
	--cell-liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--fast-cell-liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib --settings flow/settings.tcl \
	--def $(BUILD)/$(TOP).def --signoff $(SIGNOFF_OUT) --timer '$(PNR) -threads $(THREADS) -exit'

# constraint views: each mode's clk period, and each 133 MHz view equal to its 120 MHz one but for the period
view_period = $(if $(filter shift,$(1)),40,$(if $(findstring _133,$(1)),$(GRADE_PERIOD),8.333))
SDC_VIEW_ARGS = $(foreach view,$(MODES) $(addsuffix _133,$(GRADE_MODES)),--sdc $(BUILD)/$(TOP)_$(view).sdc=$(call view_period,$(view))) \
	$(foreach mode,$(GRADE_MODES),--sdc-grade $(BUILD)/$(TOP)_$(mode)_133.sdc=$(BUILD)/$(TOP)_$(mode).sdc)

# the first sample bit moved to the east edge, and the first south pin of VSS left out
# The slow model also stands in for the fast one, as a multi-corner session would write it.
BAD_LEF_EDIT = /^  SIZE / { width = $$2 } \
	/^  PIN VSS$$/ { supply = 1 } \
	/^  END VSS$$/ { supply = 0 } \
	supply && /^    PORT$$/ { port = 1; block = $$0; next } \
	port { block = block "\n" $$0; if ($$1 == "RECT") south = ($$3 == 0); if ($$1 == "END") { port = 0; if (!south || dropped++) print block } next } \
	/^  PIN s_axis_sample_tdata\[0\]$$/ { moved = 1 } \
	moved && $$1 == "RECT" { printf "        RECT  %s %s %s %s ;\n", width - ($$4 - $$2), $$3, width, $$5; moved = 0; next } \
	{ print }

BAD_SDC_VIEW_ARGS = $(subst $(BUILD)/$(TOP)_func_133.sdc,$(VIEWS_OUT)/bad/$(TOP)_func_133.sdc,$(subst \
	$(BUILD)/$(TOP)_capture_133.sdc,$(VIEWS_OUT)/bad/$(TOP)_capture_133.sdc,$(SDC_VIEW_ARGS)))

.PHONY: check-views check-views-bad

# The views and the sign-off's output are no prerequisites, because a missing one must fail the check.
check-views:
	mkdir -p $(VIEWS_OUT)
	$(CHECK_VIEWS) --lef $(BUILD)/$(TOP).lef --fast-liberty $(BUILD)/$(TOP)_fast.lib $(SDC_VIEW_ARGS) --out $(VIEWS_OUT)

# The bad case also hands off the 120 MHz capture view as the 133 MHz one, and a 133 MHz functional view whose
# status data check keeps the 120 MHz period as its margin.
check-views-bad:
	mkdir -p $(VIEWS_OUT)/bad
	awk '$(BAD_LEF_EDIT)' $(BUILD)/$(TOP).lef > $(VIEWS_OUT)/bad/$(TOP).lef
	cp $(BUILD)/$(TOP)_capture.sdc $(VIEWS_OUT)/bad/$(TOP)_capture_133.sdc
	sed '/^set_data_check /s/ -hold [0-9.]*$$/ -hold 8.3330/' $(BUILD)/$(TOP)_func_133.sdc > $(VIEWS_OUT)/bad/$(TOP)_func_133.sdc
	$(CHECK_VIEWS) --lef $(VIEWS_OUT)/bad/$(TOP).lef --fast-liberty $(BUILD)/$(TOP)_slow.lib --out $(VIEWS_OUT)/bad \
		$(BAD_SDC_VIEW_ARGS) > $(VIEWS_OUT)/bad/check.log; \
		status=$$?; cat $(VIEWS_OUT)/bad/check.log; test $$status -ne 0
	grep -q '^FAIL views: s_axis_sample_tdata\[0\] is on the east edge, the floorplan gives west$$' $(VIEWS_OUT)/bad/check.log
	grep -q '^FAIL views: VSS has 2 pins on the south edge, 3 expected$$' $(VIEWS_OUT)/bad/check.log
	grep -q '^FAIL views: m_axis_eq_tdata\[0\]: the fast model.s hold slack is .* optimistic, 5 ps allowed$$' \
		$(VIEWS_OUT)/bad/check.log
	grep -q '^FAIL views: .*/$(TOP)_capture_133.sdc: clk period 8.333 ns, $(GRADE_PERIOD) expected$$' $(VIEWS_OUT)/bad/check.log
	grep -q '^FAIL views: .*/bad/$(TOP)_func_133.sdc differs from .*/$(TOP)_func.sdc in more than the clk period' \
		$(VIEWS_OUT)/bad/check.log
