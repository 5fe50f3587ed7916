# Included by the top Makefile after scripts/checks.mk, which gives KIT_MODELS and CHECKS.

STAGE_NETLISTS := $(BUILD)/9_cts.v $(BUILD)/10_route.v
CONES = python3 scripts/check_cones.py --top $(TOP) --models $(KIT_MODELS)
CUT_TEST_POINTS = python3 scripts/cut_test_points.py --top $(TOP) --models $(KIT_MODELS)

.PHONY: stage-netlists check-cones check-cones-bad

# netlists of the clock tree and routing stages, from their DEF
stage-netlists: $(STAGE_NETLISTS)

$(STAGE_NETLISTS): $(BUILD)/%.v: $(BUILD)/%.def flow/stage_netlist.tcl flow/settings.tcl
	STAGE_LAYOUT=$* FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FLOW_SDC) openroad -threads $(THREADS) -no_init -exit \
		flow/stage_netlist.tcl > $(BUILD)/$*_netlist.log 2>&1 || { tail -20 $(BUILD)/$*_netlist.log; exit 1; }
	test -s $@

# The final netlist is not a prerequisite, because a missing one must fail rather than start the layout flow.
check-cones: $(STAGE_NETLISTS)
	$(CONES) --netlists $(STAGE_NETLISTS) $(BUILD)/$(TOP).v

# every test point input of the final netlist tied low must leave hidden cells
check-cones-bad:
	mkdir -p $(CHECKS)/cones_bad
	$(CUT_TEST_POINTS) --netlist $(BUILD)/$(TOP).v --out $(CHECKS)/cones_bad/$(TOP).v
	$(CONES) --netlists $(CHECKS)/cones_bad/$(TOP).v > $(CHECKS)/cones_bad/check.log; \
		status=$$?; cat $(CHECKS)/cones_bad/check.log; test $$status -ne 0
	grep -q '^FAIL cones: .*: [1-9][0-9]* hidden cells besides' $(CHECKS)/cones_bad/check.log
