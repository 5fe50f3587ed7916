# synthesis: gatesyn, layout: laypnr, equivalence: eqcheck, simulation: poppy
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIMULATOR := poppy
TOOL_PROGRAMS := $(SYNTH) $(PNR) $(EQUIV) $(SIMULATOR)
THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# sg13g2_slgcp_1 stays usable: the clock gate wrapper instantiates it.
# Scan flip-flops come in by the swap after the floorplan.
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
	sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*

# $(call synthesize,out folder,parameters[,sources]), the sources RTL_FILES by default
define synthesize
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_FILES="$(or $(3),$(RTL_FILES))" SYNTH_PARAMS="$(2)" SYNTH_SDC=$(SYNTH_SDC) \
	TECH_LEF=$(TECH_LEF) SLOW_LIBS="$(SLOW_LIBS)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
	$(SYNTH) --run-record $(1)/synth.record.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	! grep -n 'SDC-002' $(1)/synth.log
	$(SYNTH) counts $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --top $(TOP) $(1)/synth.v -o $(1)/counts.txt > /dev/null
	awk '$$3 ~ /^sg13g2_|^RM_/ { total += $$1; if ($$3 ~ /^sg13g2_(buf|tie)/) aside += $$1 } \
	END { printf "cells %d\nbuffers and ties %d\ncells without buffers and ties %d\n", total, aside, total - aside }' \
	$(1)/counts.txt > $(1)/cell_count.txt
	cat $(1)/cell_count.txt
endef

# $(call layout_stage,script,log): one stage of the layout flow, failing on a constraint that matches nothing
# (STA-0363 to STA-0366) or on an exception that covers no path (STA-0471)
define layout_stage
	FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=tools/hooks $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	! grep -n 'STA-036[3-6]\|STA-0471' $(2)
endef

# $(call unconstrained_check,log): check_setup in the stage after stitching prints nothing on a clean design
define unconstrained_check
	! grep -n -i 'unconstrained endpoints\|missing set_input_delay\|missing set_output_delay\|unclocked\|no clock\|multiple clocks\|combinational loop' $(1)
endef

# $(call equivalence,netlist,folder): the layout's netlist against the RTL, in functional mode
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder with
# its inputs one folder below. The scan outputs are compared in no mode, so both sides lose them.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach p,$(PARAMS),-G $(p)) \
		--remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(RTL_FILES) > $(2)/ref.log 2>&1
	python3 tools/drop_ports.py scan_out < $(1) > $(2)/in/net.v
	cp -r $(BUILD)/stages $(2)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: ['$$(echo $(SLOW_LIBS) | sed "s/ /', '/g")']" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk', 'ring_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 3600" \
		"report_json: 'report.json'" > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# $(call equivalence_job,folder,job,what): one job of the checker in its folder, with a PASS or FAIL line
# Exit 1 is a difference, and any other status but 0, such as 2 for no answer within the budget, fails as well.
define equivalence_job
	cd $$(realpath $(1)) && $(EQUIV) --config $(2).yaml > $(2).log 2>&1; status=$$?; tail -1 $(2).log; \
		if [ $$status -ne 0 ]; then echo "FAIL rtl equivalence: $(3), status $$status"; exit 1; fi; \
		echo "PASS rtl equivalence: $(3) ($$(python3 -c "import json; print(round(json.load(open('$(2).json'))['resources']['wall_s']))") s)"
endef

EQUIV_LIBERTY = liberty_files: ['$$(echo $(1) | sed "s/ /', '/g")']

# $(call rtl_equivalence,folder,sources,reference sources): the RTL against a reference RTL after reset, with
# bist_mode, test_mode and scan_en low
# The checker finds no relation between two memory test controllers whose registers differ, inside the whole
# design. So each controller is first proven, on its own, to keep every output low from reset while bist_mode is
# low, against a module of its ports with every output tied low (IDLE_MODULE). Both designs are then compared
# with that module in place of their controller, through the netlist of the first, proven against each.
IDLE_MODULE ?= ceq_mbist

define rtl_equivalence
	rm -rf $(1) && mkdir -p $(1)/controller/in $(1)/reference_controller/in $(1)/design/in
	python3 scripts/idle_module.py --source $(filter %/$(IDLE_MODULE).sv,$(2)) --module $(IDLE_MODULE) \
		--out $(1)/controller/idle.sv
	python3 scripts/idle_module.py --source $(filter %/$(IDLE_MODULE).sv,$(3)) --module $(IDLE_MODULE) \
		--out $(1)/reference_controller/idle.sv

	for side in controller:$(filter %/$(IDLE_MODULE).sv,$(2)) reference_controller:$(filter %/$(IDLE_MODULE).sv,$(3)); do \
		folder=$(1)/$${side%%:*}; \
		$(SYNTH) ref --top $(IDLE_MODULE) --lib $(firstword $(SLOW_LIBS)) -o $$folder/in/ref.v $${side#*:} \
			> $$folder/ref.log 2>&1 || { tail -5 $$folder/ref.log; exit 1; }; \
		$(SYNTH) --top $(IDLE_MODULE) --lib $(firstword $(SLOW_LIBS)) -o $$folder/in/idle.v $$folder/idle.sv \
			> $$folder/idle.log 2>&1 || { tail -5 $$folder/idle.log; exit 1; }; \
		printf '%s\n' \
			"input_paths:" \
			"  - ['in/ref.v', 'in/ref.v.boxes']" \
			"  - ['in/idle.v', 'in/ref.v.boxes']" \
			"verilog_design1_top: '$(IDLE_MODULE)'" \
			"verilog_design2_top: '$(IDLE_MODULE)'" \
			"$(call EQUIV_LIBERTY,$(firstword $(SLOW_LIBS)))" \
			"mode: reset" \
			"reset: {rst_n: 0}" \
			"reset_cycles: 1" \
			"golden_x: free" \
			"coarse_cells: true" \
			"clock: ['clk']" \
			"constants: {bist_mode: 0, scan_en: 0}" \
			"threads: $(THREADS)" \
			"budget_wall_s: 600" \
			"report_json: 'idle.json'" > $$folder/idle.yaml; \
	done
	$(call equivalence_job,$(1)/controller,idle,controller against its idle model)
	$(call equivalence_job,$(1)/reference_controller,idle,reference controller against its idle model)

	$(call synthesize,$(1)/design/in,$(PARAMS),$(filter-out %/$(IDLE_MODULE).sv,$(2)) $(1)/controller/idle.sv)
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach p,$(PARAMS),-G $(p)) \
		-o $(1)/design/in/design.v $(filter-out %/$(IDLE_MODULE).sv,$(2)) $(1)/controller/idle.sv \
		> $(1)/design/design_ref.log 2>&1 || { tail -5 $(1)/design/design_ref.log; exit 1; }
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach p,$(PARAMS),-G $(p)) \
		-o $(1)/design/in/reference.v $(filter-out %/$(IDLE_MODULE).sv,$(3)) $(1)/reference_controller/idle.sv \
		> $(1)/design/reference_ref.log 2>&1 || { tail -5 $(1)/design/reference_ref.log; exit 1; }
	for golden in design reference; do \
		printf '%s\n' \
			"input_paths:" \
			"  - ['in/$$golden.v', 'in/$$golden.v.boxes']" \
			"  - ['in/synth.v', 'in/$$golden.v.boxes']" \
			"verilog_design1_top: '$(TOP)'" \
			"verilog_design2_top: '$(TOP)'" \
			"$(call EQUIV_LIBERTY,$(SLOW_LIBS))" \
			"mode: replace" \
			"golden_x: free" \
			"coarse_cells: true" \
			"clock: ['clk', 'ring_clk']" \
			"control_rule: off" \
			"constants: {bist_mode: 0, test_mode: 0, scan_en: 0}" \
			"hints: ['in/stages']" \
			"threads: $(THREADS)" \
			"budget_wall_s: 1800" \
			"report_json: '$$golden.json'" > $(1)/design/$$golden.yaml; \
	done
	$(call equivalence_job,$(1)/design,design,netlist with idle controllers against its RTL)
	$(call equivalence_job,$(1)/design,reference,netlist with idle controllers against the reference RTL)
endef

# $(call activity_check,log): the router only warns where a dump's clock differs from the constraints' (STA-1452)
define activity_check
	if grep -n 'STA-1452' $(1); then echo "FAIL activity: the dump's clock differs from the constraints, see $(1)"; exit 1; fi
endef
