# Included by the top Makefile after scripts/checks.mk, which gives SEED, KIT_MODELS and GATE_SIM, and after
# tools/tools.mk, which gives layout_stage and activity_check.

POWER_OUT ?= $(BUILD)/power_breakdown
POWER_SCOPE := gusty_ceq_tb/dut
WORKLOAD := python3 scripts/workload_activity.py --netlist $(BUILD)/$(TOP).v --models $(KIT_MODELS) \
	--simulator '$(GATE_SIM)' --seed $(SEED)
BREAKDOWN := python3 scripts/power_breakdown.py --netlist $(BUILD)/$(TOP).v --scope $(POWER_SCOPE) \
	--window $(POWER_OUT)/window.txt

# $(call power_session,dump,scope,folder)
# The power is taken in openroad, the sign-off's timer. The router's timer applies a pin's internal power group
# without a condition only in the states that no other group covers, where openroad adds it in every state, and so
# read 6.95 mW less than sign-off at the workload window of release 2.0, nearly all at the flip-flops' clock pins.
define power_session
	$(if $(value activity_check),,@echo "FAIL activity: no activity_check in tools/tools.mk"; exit 1)
	mkdir -p $(3)
	POWER_VCD=$(1) POWER_SCOPE=$(2) POWER_TABLES=$(3) $(call layout_stage,flow/power_breakdown.tcl,$(3)/activity.log)
	$(call activity_check,$(3)/activity.log)
	POWER_TABLES=$(3) FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FLOW_SDC) openroad -threads $(THREADS) -no_init -exit \
		flow/power_breakdown.tcl > $(3)/session.log 2>&1 || { tail -20 $(3)/session.log; exit 1; }
endef

.PHONY: power-breakdown power-breakdown-bad power-session-unscoped

# The workload runs at the bench's own period of 8.333 ns, so its power is taken with the 120 MHz constraints.
# With the layout's 7.5 ns constraints the macros read 97.4 mW, their power at 133.33 MHz, against sign-off's 87.9.
power-breakdown power-breakdown-bad power-session-unscoped: FLOW_SDC := constraints/func.sdc

# power of the workload by class and unit
# The layout's files are not prerequisites, because a missing one must fail rather than start the layout flow.
power-breakdown:
	$(WORKLOAD) --out $(POWER_OUT)/simulation --vcd $(POWER_OUT)/workload.vcd --window $(POWER_OUT)/window.txt
	$(call power_session,$(POWER_OUT)/workload.vcd,$(POWER_SCOPE),$(POWER_OUT)/tables)
	$(BREAKDOWN) --vcd $(POWER_OUT)/workload.vcd --power $(POWER_OUT)/tables --report $(POWER_OUT)/report.txt \
		> $(POWER_OUT)/breakdown.log; status=$$?; cat $(POWER_OUT)/breakdown.log; exit $$status

# The dump read under the bench's top scope leaves the design's pins without activity, a dump cut short of the
# window holds too few clock edges, and a table without one macro sums short of the design total.
power-breakdown-bad: power-breakdown
	mkdir -p $(POWER_OUT)/bad
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-session-unscoped \
		> $(POWER_OUT)/bad/unscoped.log 2>&1; status=$$?; grep '^FAIL' $(POWER_OUT)/bad/unscoped.log; test $$status -ne 0
	grep -q '^FAIL power breakdown: [0-9]* of [0-9]* pins without activity from ' $(POWER_OUT)/bad/unscoped.log
	head -c 256M $(POWER_OUT)/workload.vcd > $(POWER_OUT)/bad/truncated.vcd
	! $(BREAKDOWN) --vcd $(POWER_OUT)/bad/truncated.vcd --power $(POWER_OUT)/tables \
		--report $(POWER_OUT)/bad/truncated.txt > $(POWER_OUT)/bad/truncated.log
	cat $(POWER_OUT)/bad/truncated.log
	grep -q '^FAIL power breakdown: the dump holds [0-9]* rising edges of clk, the window [0-9]*$$' \
		$(POWER_OUT)/bad/truncated.log
	rm $(POWER_OUT)/bad/truncated.vcd
	grep -v 'g_lane\\\[2\\\]\.u_lane\.u_applied\.u_macro$$' $(POWER_OUT)/tables/instances.txt \
		> $(POWER_OUT)/bad/instances.txt
	! $(BREAKDOWN) --vcd $(POWER_OUT)/workload.vcd --power $(POWER_OUT)/tables --instances $(POWER_OUT)/bad/instances.txt \
		--report $(POWER_OUT)/bad/dropped.txt > $(POWER_OUT)/bad/dropped.log
	cat $(POWER_OUT)/bad/dropped.log
	grep -q '^FAIL power breakdown: class sums [0-9.]* mW against the design total ' $(POWER_OUT)/bad/dropped.log

power-session-unscoped:
	$(call power_session,$(POWER_OUT)/workload.vcd,gusty_ceq_tb,$(POWER_OUT)/bad/unscoped)
