# Included by the top Makefile, which gives TOP and BUILD.

include tools/checks.mk

CHECKS := $(BUILD)/checks
SEED ?= 1
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach model,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
		RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(model).v)
SCAN_SHIFT := python3 scripts/check_scan_shift.py --netlist $(BUILD)/$(TOP).v --record $(BUILD)/6_stitch.log \
	--settings flow/settings.tcl --models $(KIT_MODELS) --simulator '$(GATE_SIM)' --seed $(SEED)
RESET_X := python3 scripts/check_reset_x.py --netlist $(BUILD)/$(TOP).v \
	--models $(KIT_MODELS) --simulator '$(GATE_SIM)' --seed $(SEED)
OBSERVE := python3 scripts/check_observe.py --models $(KIT_MODELS) --simulator '$(GATE_SIM)' --seed $(SEED)

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad check-observe check-observe-bad

# The final netlist is not a prerequisite, because a missing one must fail the check rather than start the layout flow.
check-scan:
	$(SCAN_SHIFT) --out $(CHECKS)/scan

# chain 3 cut halfway must fail
check-scan-bad:
	mkdir -p $(CHECKS)/scan_bad
	$(SCAN_SHIFT) --out $(CHECKS)/scan_bad --cut-chain 3 > $(CHECKS)/scan_bad/check.log; \
		status=$$?; cat $(CHECKS)/scan_bad/check.log; test $$status -ne 0
	grep -q '^FAIL scan shift: chains \[3\] ' $(CHECKS)/scan_bad/check.log

check-xprop:
	$(RESET_X) --out $(CHECKS)/xprop

# the register of m_axis_eq_tuser without its reset must fail
check-xprop-bad:
	mkdir -p $(CHECKS)/xprop_bad
	$(RESET_X) --out $(CHECKS)/xprop_bad --drop-reset m_axis_eq_tuser > $(CHECKS)/xprop_bad/check.log; \
		status=$$?; cat $(CHECKS)/xprop_bad/check.log; test $$status -ne 0
	grep -q '^FAIL reset x: m_axis_eq_tuser ' $(CHECKS)/xprop_bad/check.log

# test points on the RTL
check-observe:
	$(OBSERVE) --out $(CHECKS)/observe

# one tracked table's observe bank held at 0 must fail
check-observe-bad:
	mkdir -p $(CHECKS)/observe_bad
	$(OBSERVE) --out $(CHECKS)/observe_bad --stuck-bank 'g_lane[1].u_lane.u_tracked' > $(CHECKS)/observe_bad/check.log; \
		status=$$?; cat $(CHECKS)/observe_bad/check.log; test $$status -ne 0
	grep -q '^FAIL observe: .*g_lane\[1\]\.u_lane\.u_tracked\.u_observe_check holds ' $(CHECKS)/observe_bad/check.log

# final layout stages against each grade's sign-off timing
STAGE_TIMING = python3 scripts/check_stage_timing.py

.PHONY: check-stage-timing check-stage-timing-bad check-final-timing check-final-timing-bad

# the port timing stage, run after each sign-off with its port delays, in every mode and corner
check-stage-timing: $(BUILD)/15_port_timing.rpt $(BUILD)/15_port_timing_133.rpt
	$(STAGE_TIMING) --stage $(BUILD)/15_port_timing.rpt --signoff $(SIGNOFF_OUT)/report.json
	$(STAGE_TIMING) --stage $(BUILD)/15_port_timing_133.rpt --signoff $(SIGNOFF_OUT_133)/report.json

# the stage's func_fast hold moved up by 20 ps must fail, and so must the 133 MHz stage's capture_slow setup moved
# down by 20 ps
check-stage-timing-bad: $(BUILD)/15_port_timing.rpt $(BUILD)/15_port_timing_133.rpt
	mkdir -p $(CHECKS)/stage_timing_bad
	awk '$$1 == "func_fast" { $$3 = sprintf("%.4f", $$3 + 0.020) } { print }' $(BUILD)/15_port_timing.rpt \
		> $(CHECKS)/stage_timing_bad/15_port_timing.rpt
	! $(STAGE_TIMING) --stage $(CHECKS)/stage_timing_bad/15_port_timing.rpt --signoff $(SIGNOFF_OUT)/report.json \
		> $(CHECKS)/stage_timing_bad/check.log
	grep -q '^FAIL stage timing: func_fast hold ' $(CHECKS)/stage_timing_bad/check.log
	awk '$$1 == "capture_slow" { $$2 = sprintf("%.4f", $$2 - 0.020) } { print }' $(BUILD)/15_port_timing_133.rpt \
		> $(CHECKS)/stage_timing_bad/15_port_timing_133.rpt
	! $(STAGE_TIMING) --stage $(CHECKS)/stage_timing_bad/15_port_timing_133.rpt \
		--signoff $(SIGNOFF_OUT_133)/report.json > $(CHECKS)/stage_timing_bad/check_133.log
	grep -q '^FAIL stage timing: capture_slow setup .* at sign-off ' $(CHECKS)/stage_timing_bad/check_133.log

# The final timing stage runs before sign-off and reads nothing that it wrote. At slow it must agree with both
# grades' sign-off in every mode. Its table is no prerequisite, so that a missing one fails the check.
FINAL_TIMING = $(STAGE_TIMING) --signoff $(SIGNOFF_OUT)/report.json --grade 133=$(SIGNOFF_OUT_133)/report.json \
	--corners slow

check-final-timing:
	$(FINAL_TIMING) --stage $(BUILD)/13_timing.rpt

# the stage's bist_133_slow setup moved up by 20 ps must fail
check-final-timing-bad:
	mkdir -p $(CHECKS)/final_timing_bad
	awk '$$1 == "bist_133_slow" { $$2 = sprintf("%.4f", $$2 + 0.020) } { print }' $(BUILD)/13_timing.rpt \
		> $(CHECKS)/final_timing_bad/13_timing.rpt
	! $(FINAL_TIMING) --stage $(CHECKS)/final_timing_bad/13_timing.rpt > $(CHECKS)/final_timing_bad/check.log
	cat $(CHECKS)/final_timing_bad/check.log
	grep -q '^FAIL stage timing: bist_133_slow setup .* at sign-off (133 grade) ' $(CHECKS)/final_timing_bad/check.log
