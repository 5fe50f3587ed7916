# Included by the top Makefile after scripts/checks.mk, which gives SEED, KIT_MODELS and GATE_SIM, and after
# tools/tools.mk, which gives layout_stage and activity_check.

POWER_OUT ?= $(BUILD)/power_breakdown
POWER_SCOPE := gusty_ceq_tb/dut
WORKLOAD := python3 scripts/workload_activity.py --netlist $(BUILD)/$(TOP).v --models $(KIT_MODELS) \
	--simulator '$(GATE_SIM)' --seed $(SEED)
BREAKDOWN := python3 scripts/power_breakdown.py --netlist $(BUILD)/$(TOP).v --scope $(POWER_SCOPE) \
	--window $(POWER_OUT)/window.txt

# $(call power_session,dump,scope,folder)
define power_session
	$(if $(value activity_check),,@echo "FAIL activity: no activity_check in tools/tools.mk"; exit 1)
	mkdir -p $(3)
	POWER_VCD=$(1) POWER_SCOPE=$(2) POWER_TABLES=$(3) $(call layout_stage,flow/power_breakdown.tcl,$(3)/session.log)
	$(call activity_check,$(3)/session.log)
endef

.PHONY: power-breakdown

# power of the workload by class and unit
# The layout's files are not prerequisites, because a missing one must fail rather than start the layout flow.
power-breakdown:
	$(WORKLOAD) --out $(POWER_OUT)/simulation --vcd $(POWER_OUT)/workload.vcd --window $(POWER_OUT)/window.txt
	$(call power_session,$(POWER_OUT)/workload.vcd,$(POWER_SCOPE),$(POWER_OUT)/tables)
	$(BREAKDOWN) --vcd $(POWER_OUT)/workload.vcd --power $(POWER_OUT)/tables --report $(POWER_OUT)/report.txt \
		> $(POWER_OUT)/breakdown.log; status=$$?; cat $(POWER_OUT)/breakdown.log; exit $$status
