# Included by the top Makefile after scripts/checks.mk, which gives CHECKS, SEED, KIT_MODELS, GATE_SIM and SCAN_SHIFT,
# and after tools/tools.mk, which gives layout_stage and activity_check.

BIST_DONE_EDGE ?= 8202
BIST_LIMIT_CYCLES ?= 8224
BIST := python3 scripts/check_bist.py --netlist $(BUILD)/$(TOP).v --models $(KIT_MODELS) --simulator '$(GATE_SIM)' \
	--seed $(SEED) --done-edge $(BIST_DONE_EDGE) --limit-cycles $(BIST_LIMIT_CYCLES)
MODE_POWER := $(BUILD)/mode_power

.PHONY: check-bist check-bist-bad check-bist-bad-port-b mode-power mode-power-bound-bad mode-power-bad

# memory test
# The final netlist is not a prerequisite, because a missing one must fail the check rather than start the layout flow.
check-bist:
	$(BIST) --out $(CHECKS)/bist

# bit 7 of one accumulator's read data held low must fail
check-bist-bad:
	mkdir -p $(CHECKS)/bist_bad
	$(BIST) --out $(CHECKS)/bist_bad --stuck-bit 'g_lane[2].u_lane.u_accumulator_im.u_macro' 'A_DOUT[7]' \
		> $(CHECKS)/bist_bad/check.log; status=$$?; cat $(CHECKS)/bist_bad/check.log; test $$status -ne 0
	grep -q '^FAIL bist: bist_fail high at edge ' $(CHECKS)/bist_bad/check.log

# Bit 3 of one applied coefficient macro's port-B read data held low must fail. Release 2.0's test reads port B
# with zeros only and passes the same stuck bit.
check-bist-bad-port-b:
	mkdir -p $(CHECKS)/bist_bad_port_b
	$(BIST) --out $(CHECKS)/bist_bad_port_b --stuck-bit 'g_lane[1].u_lane.u_applied.u_macro' 'B_DOUT[3]' \
		> $(CHECKS)/bist_bad_port_b/check.log; status=$$?; cat $(CHECKS)/bist_bad_port_b/check.log; test $$status -ne 0
	grep -q '^FAIL bist: bist_fail high at edge ' $(CHECKS)/bist_bad_port_b/check.log

# power of the memory test at both grades and of scan shift, against bounds in mW where they are given
# The memory test is held to the grade's peak-window power goal. At 120 MHz that is 149.6 mW, in place of release
# 3.0's 147.9 mW, because the cells that the 133 MHz grade adds draw power at 120 MHz too. Scan shift moves from
# 21.0 to 22.0 mW, because every clock cell and flip-flop that the grade adds draws shift power (about 1.7 uW a
# clock cell and 1 uW a flip-flop at 25 MHz with every gate open), and release 3.0 already read 20.96 mW.
MODE_POWER_BIST_MAX_MW ?= 149.6
MODE_POWER_BIST_133_MAX_MW ?= 166.2
MODE_POWER_SHIFT_MAX_MW ?= 22.0
MODE_POWER_BOUNDS = $(if $(MODE_POWER_BIST_MAX_MW),bist:$(MODE_POWER_BIST_MAX_MW)) \
	$(if $(MODE_POWER_BIST_133_MAX_MW),bist_133:$(MODE_POWER_BIST_133_MAX_MW)) \
	$(if $(MODE_POWER_SHIFT_MAX_MW),shift:$(MODE_POWER_SHIFT_MAX_MW))

mode-power: $(MODE_POWER)/report.txt
	status=0; for bound in $(MODE_POWER_BOUNDS); do \
		mode=$${bound%%:*}; \
		awk -v mode=$$mode -v bound=$${bound#*:} '$$1 == "Total" && NF == 6 { total = $$5 * 1000; found = 1 } \
		END { \
			if (bound !~ /^[0-9]+([.][0-9]+)?$$/) { print "FAIL mode power: " mode " bound " bound " is not in mW"; exit 1 } \
			if (!found) { print "FAIL mode power: no total power for " mode; exit 1 } \
			verdict = total > bound + 0 ? "FAIL" : "PASS"; \
			printf "%s mode power: %s %.2f mW %s the bound of %s mW\n", verdict, mode, total, \
				verdict == "FAIL" ? "over" : "within", bound; \
			exit verdict == "FAIL" \
		}' $(MODE_POWER)/$$mode.txt || status=1; \
	done; exit $$status

$(MODE_POWER)/bist.vcd: FORCE
	$(BIST) --out $(MODE_POWER)/bist --vcd $@

$(MODE_POWER)/bist_133.vcd: FORCE
	$(BIST) --period-ns $(GRADE_PERIOD) --out $(MODE_POWER)/bist_133 --vcd $@

$(MODE_POWER)/shift.vcd: FORCE
	$(SCAN_SHIFT) --out $(MODE_POWER)/shift --vcd $@

$(MODE_POWER)/bist.txt: FLOW_SDC := constraints/bist.sdc
$(MODE_POWER)/bist.txt: POWER_SCOPE := bist_tb/dut
$(MODE_POWER)/bist_133.txt: FLOW_SDC := constraints/bist_133.sdc
$(MODE_POWER)/bist_133.txt: POWER_SCOPE := bist_tb/dut
$(MODE_POWER)/shift.txt: FLOW_SDC := constraints/shift.sdc
$(MODE_POWER)/shift.txt: POWER_SCOPE := scan_shift_tb/dut

# The layout and its parasitics are not prerequisites, so that a build folder of links to another build's views
# is read and never rebuilt through the links. A missing view fails the check. The timer flags a dump whose clock
# differs from the constraints' by far (the memory test against the shift clock), but not 7.5 against 8.333 ns,
# so the dump's own clk period is compared as well.
$(MODE_POWER)/%.txt: $(MODE_POWER)/%.vcd flow/mode_power.tcl flow/settings.tcl
	$(if $(value activity_check),,@echo "FAIL activity: no activity_check in tools/tools.mk"; exit 1)
	for view in $(BUILD)/$(TOP).def $(BUILD)/$(TOP)_typ.spef; do \
		test -f $$view || { echo "FAIL mode power: no $$view"; exit 1; }; \
	done
	POWER_VCD=$< POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT=$@ $(call layout_stage,flow/mode_power.tcl,$(MODE_POWER)/$*.log)
	$(call activity_check,$(MODE_POWER)/$*.log)
	python3 scripts/check_dump_clock.py --vcd $< --scope $(POWER_SCOPE) --report $@ || { rm $@; exit 1; }

$(MODE_POWER)/report.txt: $(MODE_POWER)/bist.txt $(MODE_POWER)/bist_133.txt $(MODE_POWER)/shift.txt
	for report in $^; do cat $$report; echo; done > $@
	cat $@

# the memory test's activity against the shift clock, the 133 MHz test's against the 120 MHz clock, and the
# activity against a scope that is not the design, must fail
$(MODE_POWER)/mismatch.vcd $(MODE_POWER)/unscoped.vcd: $(MODE_POWER)/bist.vcd
	ln -sf bist.vcd $@

$(MODE_POWER)/mismatch_133.vcd: $(MODE_POWER)/bist_133.vcd
	ln -sf bist_133.vcd $@

$(MODE_POWER)/mismatch.txt: FLOW_SDC := constraints/shift.sdc
$(MODE_POWER)/mismatch.txt: POWER_SCOPE := bist_tb/dut
$(MODE_POWER)/mismatch_133.txt: FLOW_SDC := constraints/bist.sdc
$(MODE_POWER)/mismatch_133.txt: POWER_SCOPE := bist_tb/dut
$(MODE_POWER)/unscoped.txt: FLOW_SDC := constraints/bist.sdc
$(MODE_POWER)/unscoped.txt: POWER_SCOPE := bist_tb

# bounds under the measured figures must fail
mode-power-bound-bad: $(MODE_POWER)/report.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mode-power -o $(MODE_POWER)/report.txt \
		MODE_POWER_BIST_MAX_MW=1 MODE_POWER_BIST_133_MAX_MW=1 MODE_POWER_SHIFT_MAX_MW=1 > $(MODE_POWER)/bound_bad.log 2>&1; \
		status=$$?; grep '^FAIL' $(MODE_POWER)/bound_bad.log; test $$status -ne 0
	grep -q '^FAIL mode power: bist [0-9.]* mW over the bound of 1 mW' $(MODE_POWER)/bound_bad.log
	grep -q '^FAIL mode power: bist_133 [0-9.]* mW over the bound of 1 mW' $(MODE_POWER)/bound_bad.log
	grep -q '^FAIL mode power: shift [0-9.]* mW over the bound of 1 mW' $(MODE_POWER)/bound_bad.log

mode-power-bad:
	mkdir -p $(MODE_POWER)
	for case in mismatch mismatch_133 unscoped; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MODE_POWER)/$$case.txt \
			> $(MODE_POWER)/$$case.make.log 2>&1; status=$$?; grep '^FAIL' $(MODE_POWER)/$$case.make.log; \
		test $$status -ne 0 || exit 1; \
	done
	grep -q '^FAIL activity: ' $(MODE_POWER)/mismatch.make.log
	grep -q '^FAIL activity: ' $(MODE_POWER)/mismatch_133.make.log
	grep -q '^FAIL mode power: [0-9]* of [0-9]* pins without activity from ' $(MODE_POWER)/unscoped.make.log
