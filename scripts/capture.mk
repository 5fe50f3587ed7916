# Included by the top Makefile after scripts/checks.mk and scripts/scan.mk, which give KIT_MODELS, CHECKS, SEED,
# GATE_SIM_SHARED, SCAN_VIEW and SCAN_DESCRIPTION.

STAGE_NETLISTS := $(BUILD)/9_cts.v $(BUILD)/10_route.v
CONES = python3 scripts/check_cones.py --top $(TOP) --models $(KIT_MODELS)
CUT_TEST_POINTS = python3 scripts/cut_test_points.py --top $(TOP) --models $(KIT_MODELS)
# Each simulation runs on one thread but keeps one and a half to two cores busy, so two side by side fill four.
SCAN_CAPTURE_JOBS ?= 2
SCAN_CAPTURE = python3 scripts/check_scan_capture.py --top $(TOP) --models $(KIT_MODELS) \
	--simulator '$(GATE_SIM_SHARED)' --seed $(SEED) --jobs $(SCAN_CAPTURE_JOBS)

.PHONY: stage-netlists check-cones check-cones-bad check-scan-capture check-scan-capture-bad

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

check-scan-capture: scan-description
	$(SCAN_CAPTURE) --netlist $(BUILD)/$(TOP).v --description $(SCAN_VIEW) --out $(CHECKS)/scan_capture

# Two copies of the final netlist must fail, each with its own scan description: every test point input tied low,
# which misses the faults at the pins, and one input of a group moved onto a pin net that the group already
# observes, which misses the faults of that net. Both keep to one capture a fault and a small sample, since most of
# their faults run all their captures.
SCAN_CAPTURE_BAD = $(SCAN_CAPTURE) --sample 4 --captures 1

check-scan-capture-bad:
	mkdir -p $(CHECKS)/scan_capture_cut $(CHECKS)/scan_capture_twin
	$(CUT_TEST_POINTS) --netlist $(BUILD)/$(TOP).v --out $(CHECKS)/scan_capture_cut/$(TOP).v
	$(SCAN_DESCRIPTION) --enable-timing $(SCAN_ENABLE_TABLES) --netlist $(CHECKS)/scan_capture_cut/$(TOP).v \
		--out $(CHECKS)/scan_capture_cut/$(TOP)_scan.txt > /dev/null
	$(SCAN_CAPTURE_BAD) --netlist $(CHECKS)/scan_capture_cut/$(TOP).v \
		--description $(CHECKS)/scan_capture_cut/$(TOP)_scan.txt --out $(CHECKS)/scan_capture_cut \
		> $(CHECKS)/scan_capture_cut/check.log; status=$$?; cat $(CHECKS)/scan_capture_cut/check.log; test $$status -ne 0
	grep -q '^MISSED .* stuck at 0 (pin ' $(CHECKS)/scan_capture_cut/check.log
	grep -q '^MISSED .* stuck at 1 (pin ' $(CHECKS)/scan_capture_cut/check.log
	grep -q '^FAIL scan capture: .* [1-9][0-9]* missed' $(CHECKS)/scan_capture_cut/check.log
	$(CUT_TEST_POINTS) --twin --netlist $(BUILD)/$(TOP).v --out $(CHECKS)/scan_capture_twin/$(TOP).v \
		| tee $(CHECKS)/scan_capture_twin/edit.log
	$(SCAN_DESCRIPTION) --enable-timing $(SCAN_ENABLE_TABLES) --netlist $(CHECKS)/scan_capture_twin/$(TOP).v \
		--out $(CHECKS)/scan_capture_twin/$(TOP)_scan.txt > /dev/null
	$(SCAN_CAPTURE_BAD) --netlist $(CHECKS)/scan_capture_twin/$(TOP).v \
		--description $(CHECKS)/scan_capture_twin/$(TOP)_scan.txt --out $(CHECKS)/scan_capture_twin \
		> $(CHECKS)/scan_capture_twin/check.log; status=$$?; cat $(CHECKS)/scan_capture_twin/check.log; test $$status -ne 0
	net=$$(sed -n 's/.* moved from .* to \(.*\), which the group already observes$$/\1/p' \
		$(CHECKS)/scan_capture_twin/edit.log); \
	grep -qF "MISSED $$net stuck at 0 (shared in " $(CHECKS)/scan_capture_twin/check.log && \
	grep -qF "MISSED $$net stuck at 1 (shared in " $(CHECKS)/scan_capture_twin/check.log
	grep -q '^FAIL scan capture: .* [1-9][0-9]* missed' $(CHECKS)/scan_capture_twin/check.log
