# Included by the top Makefile after scripts/checks.mk, which gives KIT_MODELS.

STAGE_NETLISTS := $(BUILD)/9_cts.v $(BUILD)/10_route.v
CONES = python3 scripts/check_cones.py --top $(TOP) --models $(KIT_MODELS)

.PHONY: stage-netlists check-cones

# netlists of the clock tree and routing stages, from their DEF
stage-netlists: $(STAGE_NETLISTS)

$(STAGE_NETLISTS): $(BUILD)/%.v: $(BUILD)/%.def flow/stage_netlist.tcl flow/settings.tcl
	STAGE_LAYOUT=$* FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FLOW_SDC) openroad -threads $(THREADS) -no_init -exit \
		flow/stage_netlist.tcl > $(BUILD)/$*_netlist.log 2>&1 || { tail -20 $(BUILD)/$*_netlist.log; exit 1; }
	test -s $@

# The final netlist is not a prerequisite, because a missing one must fail rather than start the layout flow.
check-cones: $(STAGE_NETLISTS)
	$(CONES) --netlists $(STAGE_NETLISTS) $(BUILD)/$(TOP).v
