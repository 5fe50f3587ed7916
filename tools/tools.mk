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

# $(call synthesize,out folder,parameters)
define synthesize
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMS="$(2)" SYNTH_SDC=$(SYNTH_SDC) \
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

# $(call activity_check,log): the router only warns where a dump's clock differs from the constraints' (STA-1452)
define activity_check
	if grep -n 'STA-1452' $(1); then echo "FAIL activity: the dump's clock differs from the constraints, see $(1)"; exit 1; fi
endef
