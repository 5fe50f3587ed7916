# Included by the top Makefile after flow/backend.mk, which gives inputs_sum, KLAYOUT and the layout stages.

FILL_TIMING := $(BUILD)/fill_timing
FILL_STATES := without with
FILL_CORNERS := slow fast
FILL_MODES := func bist shift capture
FILL_CHECK := python3 scripts/check_fill_timing.py --modes $(FILL_MODES) --corners $(FILL_CORNERS)

# targets with the fill at ground at the 133 MHz grade, in ns (the fill timing reads the grade's constraints)
FILL_SETUP_MIN_NS ?= 0.000
FILL_HOLD_MIN_NS ?= 0.086
FILL_BOUNDS = --setup-bound slow $(FILL_SETUP_MIN_NS) --hold-bound fast $(FILL_HOLD_MIN_NS)

.PHONY: fill-timing fill-nets check-fill-timing-bad

# The layout is summed rather than made a prerequisite, so that a missing one fails here instead of starting the
# layout flow.
$(FILL_TIMING)/shapes.sum: FORCE
	$(call inputs_sum,$@,$(BUILD)/$(TOP).gds scripts/fill_shapes.py)

$(FILL_TIMING)/fill_shapes.txt: $(FILL_TIMING)/shapes.sum
	$(KLAYOUT) -zz -r scripts/fill_shapes.py -rd gds=$(BUILD)/$(TOP).gds -rd top=$(TOP) -rd shapes=$@ \
		> $(FILL_TIMING)/fill_shapes.log 2>&1 || { tail -5 $(FILL_TIMING)/fill_shapes.log; rm -f $@; exit 1; }
	cat $(FILL_TIMING)/fill_shapes.log

# parasitics without and with the fill
# The extraction runs in openroad, whose extractor gave the sign-off run's parasitics exactly. The router's own extractor
# put the worst setup slack 85 ps lower and the worst hold slack 41 ps higher.
$(FILL_TIMING)/extract.sum: FORCE
	$(call inputs_sum,$@,$(BUILD)/$(TOP).def flow/fill_extract.tcl flow/settings.tcl)

define fill_extraction
$(FILL_TIMING)/$(1)_slow.spef $(FILL_TIMING)/$(1)_fast.spef &: $(FILL_TIMING)/extract.sum $(2)
	FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_TOP=$(TOP) FILL_STATE=$(1) \
		openroad -threads $(THREADS) -no_init -exit flow/fill_extract.tcl > $(FILL_TIMING)/extract_$(1).log 2>&1 \
		|| { tail -30 $(FILL_TIMING)/extract_$(1).log; exit 1; }
endef
$(eval $(call fill_extraction,without,))
$(eval $(call fill_extraction,with,$(FILL_TIMING)/fill_shapes.txt))

# worst setup and hold paths, one session for each state, corner and mode
$(FILL_TIMING)/timing.sum: FORCE
	$(call inputs_sum,$@,$(BUILD)/11_eco.odb flow/fill_timing.tcl flow/test_enables.tcl flow/settings.tcl $(wildcard constraints/*.sdc))

define fill_timing_run
$(FILL_TIMING)/$(1)_$(2)_$(3)_setup.rpt $(FILL_TIMING)/$(1)_$(2)_$(3)_hold.rpt &: $(FILL_TIMING)/$(1)_$(2).spef \
		$(FILL_TIMING)/timing.sum
	FILL_STATE=$(1) FLOW_CORNER=$(2) FLOW_MODE=$(3) $$(call layout_stage,flow/fill_timing.tcl,$(FILL_TIMING)/$(1)_$(2)_$(3).log)
endef
$(foreach state,$(FILL_STATES),$(foreach corner,$(FILL_CORNERS),$(foreach mode,$(FILL_MODES), \
	$(eval $(call fill_timing_run,$(state),$(corner),$(mode))))))

FILL_REPORTS := $(foreach state,$(FILL_STATES),$(foreach corner,$(FILL_CORNERS),$(foreach mode,$(FILL_MODES), \
	$(FILL_TIMING)/$(state)_$(corner)_$(mode)_setup.rpt $(FILL_TIMING)/$(state)_$(corner)_$(mode)_hold.rpt)))

fill-timing: $(FILL_REPORTS)
	$(FILL_CHECK) $(FILL_BOUNDS) --reports $(FILL_TIMING) > $(FILL_TIMING)/check.log; status=$$?; cat $(FILL_TIMING)/check.log; \
		exit $$status

# nets of the worst setup paths at slow in func with the fill, and their capacitance without and with it
FILL_PATH_COUNT ?= 20

$(FILL_TIMING)/paths_with.txt: $(FILL_TIMING)/with_slow.spef $(FILL_TIMING)/timing.sum flow/fill_paths.tcl
	FILL_STATE=with FILL_PATH_COUNT=$(FILL_PATH_COUNT) \
		$(call layout_stage,flow/fill_paths.tcl,$(FILL_TIMING)/paths_with.log)

$(FILL_TIMING)/paths_without.txt: $(FILL_TIMING)/paths_with.txt $(FILL_TIMING)/without_slow.spef
	FILL_STATE=without $(call layout_stage,flow/fill_paths.tcl,$(FILL_TIMING)/paths_without.log)

fill-nets: $(FILL_TIMING)/paths_without.txt
	python3 scripts/fill_nets.py --folder $(FILL_TIMING) --detail $(FILL_TIMING)/nets_detail.txt \
		> $(FILL_TIMING)/nets.txt; status=$$?; cat $(FILL_TIMING)/nets.txt; exit $$status

# A hand-written hold report with a negative slack after fill must fail, and so must reports 1 ps under the bounds.
check-fill-timing-bad:
	mkdir -p $(FILL_TIMING)
	python3 scripts/check_fill_timing.py --modes func --corners fast --hold-bound fast $(FILL_HOLD_MIN_NS) \
		--reports tests/cases/fill_timing_negative > $(FILL_TIMING)/negative.log; status=$$?; \
		cat $(FILL_TIMING)/negative.log; test $$status -ne 0
	grep -q '^FAIL fill timing: func fast hold -0.0120 ns with fill' $(FILL_TIMING)/negative.log
	python3 scripts/check_fill_timing.py --modes func --corners slow fast --setup-bound slow 0.270 \
		--hold-bound fast 0.086 --reports tests/cases/fill_timing_bound > $(FILL_TIMING)/bound.log; status=$$?; \
		cat $(FILL_TIMING)/bound.log; test $$status -ne 0
	grep -q '^FAIL fill timing: func slow setup 0.2690 ns with fill, under the bound of 0.2700 ns ' $(FILL_TIMING)/bound.log
	grep -q '^FAIL fill timing: func fast hold 0.0850 ns with fill, under the bound of 0.0860 ns ' $(FILL_TIMING)/bound.log
	! grep -q '^FAIL fill timing: func \(slow hold\|fast setup\)' $(FILL_TIMING)/bound.log
