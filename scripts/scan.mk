# Included by the top Makefile after scripts/checks.mk, which gives KIT_MODELS, CHECKS, SEED and GATE_SIM.

SCAN_VIEW = $(BUILD)/$(TOP)_scan.txt
SCAN_ENABLE := $(BUILD)/scan_enable
SCAN_ENABLE_TABLES := $(SCAN_ENABLE)/slow.txt $(SCAN_ENABLE)/fast.txt
SCAN_DESCRIPTION = python3 scripts/scan_description.py --top $(TOP) --models $(KIT_MODELS) \
	--shift-sdc constraints/shift.sdc --capture-sdc constraints/capture.sdc
SCAN_ORDER = python3 scripts/check_scan_order.py --netlist $(BUILD)/$(TOP).v --models $(KIT_MODELS) \
	--simulator '$(GATE_SIM)' --seed $(SEED)

.PHONY: scan-description scan-description-bad check-scan-order check-scan-order-bad

# the scan enable's bound and spacing on the final layout, one corner a session
$(SCAN_ENABLE)/%.txt: FLOW_SDC := constraints/shift.sdc
$(SCAN_ENABLE)/%.txt: flow/scan_enable.tcl FORCE
	mkdir -p $(SCAN_ENABLE)
	FLOW_CORNER=$* SCAN_ENABLE_TABLE=$@ $(call layout_stage,flow/scan_enable.tcl,$(SCAN_ENABLE)/$*.log)
	grep -v '^endpoints' $@

# The final netlist is not a prerequisite, because a missing one must fail rather than start the layout flow.
scan-description: $(SCAN_ENABLE_TABLES)
	$(SCAN_DESCRIPTION) --enable-timing $(SCAN_ENABLE_TABLES) --netlist $(BUILD)/$(TOP).v --out $(SCAN_VIEW)

# the 100th flip-flop of chain 3 with its scan input tied low must fail, and so must a scan enable that settles
# on clk at slow 0.5 ns after the end of the shift period
scan-description-bad: scan-description
	mkdir -p $(CHECKS)/scan_description_bad
	name=$$(awk '$$1 == "flop" && $$2 == 3 && $$3 == 100 { print $$4 }' $(SCAN_VIEW)); \
	awk -v name="$$name" '$$1 ~ /^sg13g2_/ && ($$2 == name || $$2 == "\\" name) { cut = 1 } \
		cut && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)") } \
		cut && /\);$$/ { cut = 0 } { print }' $(BUILD)/$(TOP).v > $(CHECKS)/scan_description_bad/$(TOP).v
	$(SCAN_DESCRIPTION) --enable-timing $(SCAN_ENABLE_TABLES) --netlist $(CHECKS)/scan_description_bad/$(TOP).v \
		--out $(CHECKS)/scan_description_bad/$(TOP)_scan.txt > $(CHECKS)/scan_description_bad/check.log; \
		status=$$?; cat $(CHECKS)/scan_description_bad/check.log; test $$status -ne 0
	grep -q '^FAIL scan description: chain 3 ends after 99 flip-flops at ' $(CHECKS)/scan_description_bad/check.log
	awk '$$1 == "spacing" && $$2 == "clk" { $$3 = sprintf("%.3f", $$5 + 0.5) } { print }' $(SCAN_ENABLE)/slow.txt \
		> $(CHECKS)/scan_description_bad/slow.txt
	$(SCAN_DESCRIPTION) --enable-timing $(CHECKS)/scan_description_bad/slow.txt $(SCAN_ENABLE)/fast.txt \
		--netlist $(BUILD)/$(TOP).v --out $(CHECKS)/scan_description_bad/$(TOP)_late_scan.txt \
		> $(CHECKS)/scan_description_bad/late.log; \
		status=$$?; cat $(CHECKS)/scan_description_bad/late.log; test $$status -ne 0
	grep -q '^FAIL scan description: scan_en settles 40.500 ns after the last shift edge on clk at slow' \
		$(CHECKS)/scan_description_bad/late.log
	test ! -e $(CHECKS)/scan_description_bad/$(TOP)_late_scan.txt

check-scan-order: scan-description
	$(SCAN_ORDER) --description $(SCAN_VIEW) --out $(CHECKS)/scan_order

# flip-flops 100 and 101 of chain 3 swapped in a copy of the description must fail
check-scan-order-bad: scan-description
	mkdir -p $(CHECKS)/scan_order_bad
	awk '$$1 == "flop" && $$2 == 3 && $$3 == 100 { held = $$0; first = $$4; next } \
		$$1 == "flop" && $$2 == 3 && $$3 == 101 { second = $$4; $$4 = first; line = $$0; \
			$$0 = held; $$4 = second; print; print line; next } { print }' \
		$(SCAN_VIEW) > $(CHECKS)/scan_order_bad/$(TOP)_scan.txt
	$(SCAN_ORDER) --description $(CHECKS)/scan_order_bad/$(TOP)_scan.txt --out $(CHECKS)/scan_order_bad \
		> $(CHECKS)/scan_order_bad/check.log; \
		status=$$?; cat $(CHECKS)/scan_order_bad/check.log; test $$status -ne 0
	grep -q '^FAIL scan order: chain 3 position 100 ' $(CHECKS)/scan_order_bad/check.log
	grep -q '^FAIL scan order: chain 3 position 101 ' $(CHECKS)/scan_order_bad/check.log
