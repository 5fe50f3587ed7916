TOP := gusty_ceq
BUILD ?= build/$(TOP)
LANES ?= 4
PARAMS := LANES=$(LANES)
SYNTH_SDC := constraints/func_133.sdc
FLOW_SDC := constraints/func_133.sdc
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(wildcard rtl/*.sv))
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CONFIG_133 := signoff/$(TOP)_133.toml
GRADE_PERIOD := 7.5

export FLOW_HOME PDK_ROOT

include tools/tools.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/bist.mk
include scripts/views.mk
include scripts/density.mk
include scripts/fill_timing.mk
include scripts/power.mk
include scripts/capture.mk
include scripts/compare.mk
include scripts/lanes3.mk
include scripts/macro_clock.mk

.PHONY: packages synth synth-lanes3 floorplan scan pdn place stitch route images check-floorplan check-floorplan-bad \
	equivalence rtl-equivalence rtl-equivalence-bad sources-signoff sources-signoff-133 early early-133 \
	check-design-grade check-design-grade-bad ci clean-layout model-test signoff

# synthesis
# Every stage's inputs are summed by content (inputs_sum), so a stage runs again only when one of them changes,
# whatever the files' dates.
SYNTH_INPUTS = $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk

synth: $(BUILD)/synth.v

$(BUILD)/1_synth.sum: $(SYNTH_INPUTS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/synth.v: $(BUILD)/1_synth.sum
	$(call synthesize,$(BUILD),$(PARAMS))

synth-lanes3: $(BUILD)/lanes3/synth.v

$(BUILD)/lanes3/1_synth.sum: $(SYNTH_INPUTS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/lanes3/synth.v: $(BUILD)/lanes3/1_synth.sum
	$(call synthesize,$(BUILD)/lanes3,LANES=3)

# layout through global route, one checkpoint a stage
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl flow/test_enables.tcl flow/test_points.tcl $(wildcard constraints/*.sdc)

floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
stitch: $(BUILD)/6_stitch.odb
route: $(BUILD)/7_route.odb

$(BUILD)/2_floorplan.sum: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(call layout_stage,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

$(BUILD)/3_scan.sum: $(BUILD)/2_floorplan.odb flow/scan.tcl $(FLOW_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.sum
	$(call layout_stage,flow/scan.tcl,$(BUILD)/3_scan.log)

$(BUILD)/4_pdn.sum: $(BUILD)/3_scan.odb flow/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.sum
	$(call layout_stage,flow/pdn.tcl,$(BUILD)/4_pdn.log)

$(BUILD)/5_place.sum: $(BUILD)/4_pdn.odb flow/place.tcl $(FLOW_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/5_place.odb: $(BUILD)/5_place.sum
	$(call layout_stage,flow/place.tcl,$(BUILD)/5_place.log)

$(BUILD)/6_stitch.sum: $(BUILD)/5_place.odb flow/stitch.tcl $(FLOW_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/6_stitch.odb: $(BUILD)/6_stitch.sum
	$(call layout_stage,flow/stitch.tcl,$(BUILD)/6_stitch.log)
	$(call unconstrained_check,$(BUILD)/6_stitch.log)

$(BUILD)/7_route.sum: $(BUILD)/6_stitch.odb flow/route.tcl $(FLOW_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/7_route.odb $(BUILD)/placed.def $(BUILD)/placed.v &: $(BUILD)/7_route.sum
	$(call layout_stage,flow/route.tcl,$(BUILD)/7_route.log)

# pictures
images: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FLOW_SDC) openroad -threads $(THREADS) -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	test -s $(BUILD)/layout.png && test -s $(BUILD)/congestion.png

# floorplan and scan targets
check-floorplan: $(BUILD)/placed.def $(BUILD)/3_scan.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --floorplan $(BUILD)/3_scan.def --settings flow/settings.tcl

# a lane 1 macro turned to face its pins south must fail the check, and so must a die one row taller than the
# frozen outline
check-floorplan-bad: $(BUILD)/placed.def $(BUILD)/3_scan.odb
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/layout.def --settings flow/settings.tcl \
		> $(BUILD)/floorplan_bad.log
	grep 'FAIL lane 1 macro .* orientation N' $(BUILD)/floorplan_bad.log
	! python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --floorplan $(BUILD)/3_scan.def \
		--settings tests/cases/floorplan_outline/settings.tcl > $(BUILD)/floorplan_outline.log
	grep 'FAIL die 0.00 0.00 2681.28 1912.68 um, frozen outline 0.00 0.00 2681.28 1916.46 um' $(BUILD)/floorplan_outline.log

# the placed netlist against the RTL
equivalence: $(BUILD)/placed.v
	$(call equivalence,$(BUILD)/placed.v,$(BUILD)/equivalence)

# the RTL against release 3.0's, in function
# Release 3.0's RTL is the files that the design description of a0654fc lists, written into the build folder.
# Release 4.1 changes the function, so this proof and the random comparison of scripts/compare.mk hold release 4.0's
# RTL (1cac56b) to release 3.0's and run outside the release and CI.
RELEASE30_COMMIT := a0654fc
RELEASE30 := $(BUILD)/release30
RELEASE30_FILES = $(addprefix $(RELEASE30)/,$(shell cat $(RELEASE30)/files.txt 2>/dev/null))
RTL_EQUIVALENCE_OUT ?= $(BUILD)/rtl_equivalence
RTL_EQUIVALENCE_FILES ?= $(RTL_FILES)

$(RELEASE30)/files.txt:
	rm -rf $(RELEASE30) && mkdir -p $(RELEASE30)
	git show $(RELEASE30_COMMIT):design.json | python3 -c "import json, sys; print('\n'.join(json.load(sys.stdin)['files']))" \
		> $@.new
	for file in $$(cat $@.new); do \
		mkdir -p $(RELEASE30)/$$(dirname $$file) && git show $(RELEASE30_COMMIT):$$file > $(RELEASE30)/$$file || exit 1; \
	done
	mv $@.new $@

rtl-equivalence: $(RELEASE30)/files.txt
	$(call rtl_equivalence,$(RTL_EQUIVALENCE_OUT),$(RTL_EQUIVALENCE_FILES),$(RELEASE30_FILES))

# a controller that leaves its idle state on bist_start alone, with bist_mode low, must fail
rtl-equivalence-bad: $(RELEASE30)/files.txt
	rm -rf $(BUILD)/rtl_equivalence_bad && mkdir -p $(BUILD)/rtl_equivalence_bad/src
	cp -r $(sort $(dir $(RTL_FILES))) $(BUILD)/rtl_equivalence_bad/src/
	patch -s -p1 -d $(BUILD)/rtl_equivalence_bad/src < tests/cases/rtl_equivalence/start_without_mode.patch
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rtl-equivalence \
		RTL_EQUIVALENCE_OUT=$(BUILD)/rtl_equivalence_bad/proof \
		RTL_EQUIVALENCE_FILES="$(addprefix $(BUILD)/rtl_equivalence_bad/src/,$(RTL_FILES))" \
		> $(BUILD)/rtl_equivalence_bad/proof.log 2>&1; status=$$?; grep '^FAIL' $(BUILD)/rtl_equivalence_bad/proof.log; \
		test $$status -ne 0
	grep -q '^FAIL rtl equivalence: controller against its idle model, status 1' $(BUILD)/rtl_equivalence_bad/proof.log

# the 133 MHz grade's design description against the main one
check-design-grade:
	python3 scripts/check_design_grade.py --main design.json --grade design_133.json --clock clk=$(GRADE_PERIOD)

# a grade whose hold run carries its own period, which would rename the run, must fail
check-design-grade-bad:
	mkdir -p $(CHECKS)/design_grade_bad
	sed 's/"+test=hold"/"+test=hold +period_ns=$(GRADE_PERIOD)"/' design_133.json > $(CHECKS)/design_grade_bad/design_133.json
	! python3 scripts/check_design_grade.py --main design.json --grade $(CHECKS)/design_grade_bad/design_133.json \
		--clock clk=$(GRADE_PERIOD) > $(CHECKS)/design_grade_bad/check.log
	cat $(CHECKS)/design_grade_bad/check.log
	grep -q '^FAIL design grade: .*: bench.plusargs.11 is "+test=hold +period_ns=$(GRADE_PERIOD)" in the grade' \
		$(CHECKS)/design_grade_bad/check.log

# sign-off checks on the sources, and on the constraints and taps of the placed design
sources-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/sources_signoff

# the locked testbench at the 133 MHz grade's period
# Coverage and mutants count the same cycles at either period, so they run at 120 MHz only.
sources-signoff-133:
	signoff run $(SIGNOFF_CONFIG_133) --only lock,design,bench -j 4 --out $(BUILD)/sources_signoff_133

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(BUILD)/early

early-133: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG_133) --early $(BUILD)/placed.def --out $(BUILD)/early_133

# reference model tests
model-test:
	python3 -m pytest -q -p no:cacheprovider model

ci: model-test sources-signoff sources-signoff-133 bench-lanes3 check-design-grade check-design-grade-bad \
	check-observe check-observe-bad route check-floorplan check-floorplan-bad equivalence early early-133

# The release from the sources: the layout to the filled GDS and every hand-off view, the sign-off of the one
# layout at 120 MHz and at 133.33 MHz, and the own checks beside them. A failing check stops nothing else, so one
# run reports every miss. The target fails on any miss that the pending list does not hold and on any verdict but
# SIGNOFF PASS in either configuration (OPEN ends with status 0). Both runs renew their recorded figures.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_OUT_133 := $(BUILD)/signoff_133
SIGNOFF_THREADS := 4
OWN_CHECKS := check-floorplan check-floorplan-bad check-scan check-scan-bad check-xprop check-xprop-bad \
	backend-checks backend-checks-fail check-density check-density-bad fill-timing check-fill-timing-bad \
	check-bist check-bist-bad check-observe check-observe-bad mode-power mode-power-bad power-breakdown power-breakdown-bad \
	scan-description-bad check-scan-order check-scan-order-bad check-cones check-cones-bad check-scan-capture \
	check-scan-capture-bad check-design-grade check-design-grade-bad check-macro-clock check-macro-clock-bad \
	bench-lanes3
REPORT_CHECKS := check-views check-views-bad check-stage-timing check-stage-timing-bad check-final-timing \
	check-final-timing-bad
PENDING_OWN := $(shell awk '!/^#/ && NF && $$1 !~ /:/ { print $$1 }' signoff/pending 2>/dev/null)

# $(call own_checks,make arguments,checks,record): each check on its own, its misses listed in the record
define own_checks
	: > $(3); \
	for check in $(2); do \
		$(MAKE) --no-print-directory $(1) $$check || echo $$check >> $(3); \
	done
endef

# $(call pending_only,record): fails on a miss that the pending list does not hold
define pending_only
	for check in $$(cat $(1)); do \
		case " $(PENDING_OWN) " in *" $$check "*) echo "pending: $$check";; \
		*) echo "FAIL $$check, not in the pending list"; exit 1;; esac; \
	done
endef

# The two sign-off runs go one after the other, with the own checks beside them. A whole run of this layout at
# -j 4 takes about an hour, its timing, power and deck checks alone held 20 GB at their peak, and the own checks'
# simulations and timing sessions share the same 15 cores. Two runs side by side would come near the machine's
# 47 GB and oversubscribe its cores, where a check that reaches its time-out fails.
signoff: packages
	$(MAKE) $(filter-out $(BUILD)/$(TOP).gds,$(HANDOFF)) final-timing
	$(MAKE) -j 2 $(BUILD)/$(TOP).gds final-image
	$(MAKE) model-test
	status=0; \
	{ signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT) \
		> $(BUILD)/signoff.log 2>&1; \
	  signoff run $(SIGNOFF_CONFIG_133) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT_133) \
		> $(BUILD)/signoff_133.log 2>&1; } & release=$$!; \
	$(call own_checks,,$(OWN_CHECKS),$(BUILD)/own_misses.txt); \
	wait $$release; \
	$(call own_checks,SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_OUT_133=$(SIGNOFF_OUT_133),$(REPORT_CHECKS),$(BUILD)/report_misses.txt); \
	for log in $(BUILD)/signoff.log $(BUILD)/signoff_133.log; do \
		cat $$log; \
		grep -q '^SIGNOFF PASS ' $$log || status=1; \
	done; \
	echo "own checks missed: $$(cat $(BUILD)/own_misses.txt $(BUILD)/report_misses.txt)"; \
	( $(call pending_only,$(BUILD)/own_misses.txt) ) || status=1; \
	( $(call pending_only,$(BUILD)/report_misses.txt) ) || status=1; \
	test $$status -eq 0 && echo 'PASS make signoff: both sign-off runs, and every own check or its pending row' \
		|| { echo 'FAIL make signoff: see the failures above'; exit 1; }

# programs and Python packages that make signoff needs beyond the installed tools
packages:
	@missing=; \
	for program in make rsync klayout openroad signoff python3 $(TOOL_PROGRAMS); do \
		command -v $$program > /dev/null || missing="$$missing $$program"; \
	done; \
	for module in pytest numpy klayout.db; do \
		python3 -c "import $$module" 2> /dev/null || missing="$$missing python3:$$module"; \
	done; \
	test -z "$$missing" || { echo "missing:$$missing (see the README, Tools)"; exit 1; }

clean-layout:
	rm -f $(BUILD)/*.odb $(BUILD)/placed.* $(BUILD)/*.log $(BUILD)/*.png
