# Included by the top Makefile after flow/backend.mk, which gives BUILD, TOP, inputs_sum, layout_stage and the
# release 2.0 layout's targets.

# The release's folder keeps its own name, since the ECO's own checks run with the ECO's folder as BUILD.
RELEASE_BUILD ?= $(BUILD)
ECO_BUILD ?= $(RELEASE_BUILD)/eco2
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/eco2_rtl.patch) $(wildcard eco/eco2_bench.patch) $(wildcard eco/eco2_model.patch)
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco2.toml
ECO_SIGNOFF_OUT := $(ECO_BUILD)/signoff
ECO_COPIED := rtl tb model tests/cases design.json

.PHONY: eco2-sources eco2-model-test eco2-synth eco2-sources-signoff

# patched sources
# The release sources are copied into the build folder and patched there. The copy's design description names
# the copied files, so that sign-off reads the patched RTL and testbench.
eco2-sources: $(ECO_SRC)/design.json

$(ECO_BUILD)/0_sources.sum: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2>/dev/null) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(ECO_SRC)/design.json: $(ECO_BUILD)/0_sources.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c "import json, sys; \
		root = sys.argv[1] + '/'; \
		design = json.load(open(root + 'design.json')); \
		design['files'] = [root + name for name in design['files']]; \
		design['bench']['files'] = [root + name for name in design['bench']['files']]; \
		design['bench']['data'] = [root + name for name in design['bench']['data']]; \
		design['spec'] = 'doc/plan.rst'; \
		design['model'] = root + design['model']; \
		json.dump(design, open(root + 'design.json', 'w'), indent=2)" $(ECO_SRC)

eco2-model-test: $(ECO_SRC)/design.json
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

# the patched RTL, synthesized as the release was
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" \
	2>/dev/null)

eco2-synth: $(ECO_BUILD)/synth/synth.v

$(ECO_BUILD)/synth/1_synth.sum: $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk FORCE | $(ECO_SRC)/design.json
	$(call inputs_sum,$@,$(filter-out FORCE,$^) $(ECO_RTL_FILES))

$(ECO_BUILD)/synth/synth.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/1_synth.sum
	$(call synthesize,$(ECO_BUILD)/synth,$(PARAMS))

# sign-off checks on the patched sources
eco2-sources-signoff: $(ECO_SRC)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(RELEASE_BUILD) --only design,bench,coverage,mutants -j 4 \
		--out $(ECO_BUILD)/sources_signoff

# ECO layout
# The stages work on release 2.0's final database and write the ECO's as 11_eco.odb in its own folder, so that
# release 2.0's final, extraction, view, timing and GDS scripts run on it unchanged.
ECO_MODES := func bist shift capture
ECO_HANDOFF := $(ECO_BUILD)/$(TOP).gds $(ECO_BUILD)/$(TOP).lef \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/$(TOP)_$(corner).lib) \
	$(ECO_BUILD)/$(TOP).v $(ECO_BUILD)/$(TOP)_power.v $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(ECO_MODES),$(ECO_BUILD)/$(TOP)_$(mode).sdc) $(ECO_BUILD)/$(TOP)_spares.txt \
	$(ECO_BUILD)/$(TOP)_scan.txt

.PHONY: eco2-patch eco2-layout eco2-handoff eco2-image

# $(call eco_stage,script,log)
define eco_stage
	FLOW_RESULTS=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=tools/hooks $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
		|| { tail -30 $(2); exit 1; }
	! grep -n 'STA-036[3-6]\|STA-0471' $(2)
endef

# the cones of the changed endpoints, from the patched synthesis to release 2.0's final netlist
eco2-patch: $(ECO_BUILD)/eco2_patch.tcl

$(ECO_BUILD)/eco2_patch.sum: $(RELEASE_BUILD)/$(TOP).v $(ECO_BUILD)/synth/synth.v flow/eco2_patch.py FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(ECO_BUILD)/eco2_patch.tcl: $(ECO_BUILD)/eco2_patch.sum
	python3 flow/eco2_patch.py --old $(RELEASE_BUILD)/$(TOP).v --new $(ECO_BUILD)/synth/synth.v --lib $(SLOW_LIBS) \
		--tcl $@ --report $(ECO_BUILD)/eco2_patch.rpt > $(ECO_BUILD)/eco2_patch.log 2>&1 \
		|| { cat $(ECO_BUILD)/eco2_patch.log; rm -f $@; exit 1; }

eco2-layout: $(ECO_BUILD)/11_eco.odb

# the edit: new cells placed, routed with every other net held
$(ECO_BUILD)/10_route.sum: $(RELEASE_BUILD)/11_eco.odb $(RELEASE_BUILD)/$(TOP).def $(RELEASE_BUILD)/6_stitch.log $(RELEASE_BUILD)/$(TOP)_slow.spef $(RELEASE_BUILD)/$(TOP)_fast.spef \
	$(ECO_BUILD)/eco2_patch.tcl flow/eco2_edit.tcl flow/eco2_nearby_nets.py $(BACKEND_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(ECO_BUILD)/10_route.odb $(ECO_BUILD)/eco2_release_cells.txt $(ECO_BUILD)/eco2_frozen.toml $(ECO_BUILD)/6_stitch.log &: $(ECO_BUILD)/10_route.sum
	ln -sfn ../11_eco.odb $(ECO_BUILD)/start.odb
	ECO_START_DEF=$(RELEASE_BUILD)/$(TOP).def FLOW_CORNER_SPEF=$(RELEASE_BUILD)/$(TOP) ECO_PATCH=$(ECO_BUILD)/eco2_patch.tcl \
		ECO_STITCH_RECORD=$(RELEASE_BUILD)/6_stitch.log \
		$(call eco_stage,flow/eco2_edit.tcl,$(ECO_BUILD)/10_route.log)

$(ECO_BUILD)/10_extract.sum: $(ECO_BUILD)/10_route.odb flow/extract.tcl flow/settings.tcl FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(ECO_BUILD)/10_route_slow.spef $(ECO_BUILD)/10_route_fast.spef &: $(ECO_BUILD)/10_extract.sum
	EXTRACT_LAYOUT=10_route EXTRACT_PARASITICS=10_route FLOW_RESULTS=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) \
		openroad -threads $(THREADS) -no_init -exit flow/extract.tcl > $(ECO_BUILD)/10_extract.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/10_extract.log; exit 1; }

# the repair of the ECO's own nets on the routed layout's corner parasitics
$(ECO_BUILD)/11_eco.sum: $(ECO_BUILD)/10_route.odb $(ECO_BUILD)/10_route_slow.spef $(ECO_BUILD)/10_route_fast.spef \
	$(ECO_BUILD)/eco2_release_cells.txt flow/eco2_repair.tcl $(BACKEND_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

# Release 2.0's floorplan, scan record, placement and spare map stand for the ECO's, so that the own checks find
# them in the ECO's folder.
$(ECO_BUILD)/11_eco.odb: $(ECO_BUILD)/11_eco.sum
	FLOW_CORNER_SPEF=$(ECO_BUILD)/10_route ECO_RELEASE_CELLS=$(ECO_BUILD)/eco2_release_cells.txt \
		$(call eco_stage,flow/eco2_repair.tcl,$(ECO_BUILD)/11_eco.log)
	for file in placed.def 3_scan.def 3_scan.odb spare_map.txt; do ln -sfn ../$$file $(ECO_BUILD)/$$file; done

# hand-off views, by release 2.0's rules and scripts in the ECO's folder
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RELEASE_BUILD=$(RELEASE_BUILD) ECO_BUILD=$(ECO_BUILD) \
	-o $(ECO_BUILD)/11_eco.odb

eco2-handoff: $(ECO_BUILD)/11_eco.odb
	$(ECO_MAKE) $(filter-out %.gds %_scan.txt,$(ECO_HANDOFF)) final-timing
	$(ECO_MAKE) -j 2 $(ECO_BUILD)/$(TOP).gds final-image
	$(ECO_MAKE) scan-description
	@ls -l $(ECO_HANDOFF)

# The frozen table's exceptions are committed as the edit stage writes them, so that a change in what the ECO
# removes shows as a difference here.
# No prerequisite: a missing table fails the check rather than starting the ECO's stages.
eco2-check-frozen:
	cmp $(ECO_BUILD)/eco2_frozen.toml signoff/$(TOP)_eco2_frozen.toml \
		&& echo 'PASS frozen exceptions: the edit stage removed the cells that the committed table lists'

# own checks on the ECO layout
# The release checks run again with the ECO's folder as the build folder, and release 2.1's memory test length and
# mode power bounds. The ECO's views are marked as old, so that the checks read them without remaking them through
# release 2.0's stage rules.
ECO_OLD := $(foreach file,11_eco.odb $(TOP).def $(TOP).v $(TOP)_power.v $(TOP).lef $(TOP).gds spare_map.txt \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef $(TOP)_$(corner).lib) placed.def 3_scan.def 3_scan.odb, \
	-o $(ECO_BUILD)/$(file))
ECO_CHECK_ARGUMENTS = BUILD=$(ECO_BUILD) RELEASE_BUILD=$(RELEASE_BUILD) ECO_BUILD=$(ECO_BUILD) BIST_DONE_EDGE=7178 BIST_LIMIT_CYCLES=7200 \
	MODE_POWER_BIST_MAX_MW=79.6 MODE_POWER_SHIFT_MAX_MW=20.5 $(ECO_OLD)
ECO_OWN_CHECKS := eco2-check-floorplan eco2-check-frozen check-scan check-scan-bad check-xprop check-xprop-bad \
	backend-checks backend-checks-fail check-density check-density-bad fill-timing check-fill-timing-bad \
	check-bist check-bist-bad check-bist-bad-port-b mode-power mode-power-bad power-breakdown power-breakdown-bad \
	scan-description-bad check-scan-order check-scan-order-bad

.PHONY: eco2-checks eco2-check-floorplan eco2-check-frozen

eco2-checks:
	$(call own_checks,$(ECO_CHECK_ARGUMENTS),$(ECO_OWN_CHECKS),$(ECO_BUILD)/own_misses.txt); \
	cat $(ECO_BUILD)/own_misses.txt; test ! -s $(ECO_BUILD)/own_misses.txt

# The final layout is checked, since its placement is release 2.0's with the ECO's cells. A die one row taller than
# the frozen outline must fail.
eco2-check-floorplan:
	python3 scripts/check_floorplan.py --def $(ECO_BUILD)/$(TOP).def --floorplan $(ECO_BUILD)/3_scan.def \
		--settings flow/settings.tcl
	! python3 scripts/check_floorplan.py --def $(ECO_BUILD)/$(TOP).def --floorplan $(ECO_BUILD)/3_scan.def \
		--settings tests/cases/floorplan_outline/settings.tcl > $(ECO_BUILD)/floorplan_outline.log
	grep 'FAIL die 0.00 0.00 2681.28 1912.68 um, frozen outline 0.00 0.00 2681.28 1916.46 um' \
		$(ECO_BUILD)/floorplan_outline.log

# picture of the ECO's routed layout
eco2-image: $(ECO_BUILD)/final_layout.png
