# Included by the top Makefile after flow/backend.mk, which gives BUILD, TOP, inputs_sum, layout_stage and the
# release 1.0 layout's targets.

ECO_BUILD := $(BUILD)/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch) $(wildcard eco/eco1_model.patch)
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml
ECO_SIGNOFF_OUT := $(ECO_BUILD)/signoff
ECO_COPIED := rtl tb model tests/cases design.json

.PHONY: eco1-sources eco1-model-test eco1-synth eco1-layout eco1-handoff eco1-image eco1-sources-signoff

# patched sources
# The release sources are copied into the build folder and patched there. The copy's design description names
# the copied files, so that sign-off reads the patched RTL and testbench.
eco1-sources: $(ECO_SRC)/design.json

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

eco1-model-test: $(ECO_SRC)/design.json
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

# the patched RTL, synthesized as the release was
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" \
	2>/dev/null)

eco1-synth: $(ECO_BUILD)/synth/synth.v

$(ECO_BUILD)/synth/1_synth.sum: $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk FORCE | $(ECO_SRC)/design.json
	$(call inputs_sum,$@,$(filter-out FORCE,$^) $(ECO_RTL_FILES))

$(ECO_BUILD)/synth/synth.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/1_synth.sum
	$(call synthesize,$(ECO_BUILD)/synth,$(PARAMS))

# ECO layout
# The stage works on release 1.0's final database and writes the ECO's as 11_eco.odb in its own folder, so that
# release 1.0's final, extraction, view and GDS scripts run on it unchanged.
ECO_MODES := func bist shift capture
ECO_HANDOFF := $(ECO_BUILD)/$(TOP).gds $(ECO_BUILD)/$(TOP).lef \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/$(TOP)_$(corner).lib) \
	$(ECO_BUILD)/$(TOP).v $(ECO_BUILD)/$(TOP)_power.v $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(ECO_MODES),$(ECO_BUILD)/$(TOP)_$(mode).sdc) $(ECO_BUILD)/$(TOP)_spares.txt

# $(call eco_stage,script,log)
define eco_stage
	FLOW_RESULTS=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
		|| { tail -30 $(2); exit 1; }
	! grep -n 'STA-036[3-6]\|STA-0471' $(2)
endef

eco1-layout: $(ECO_BUILD)/11_eco.odb

$(ECO_BUILD)/11_eco.sum: $(BUILD)/11_eco.odb $(BUILD)/spare_map.txt flow/eco1.tcl flow/settings.tcl FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

# Release 1.0's floorplan, scan record and placement stand for the ECO's, whose cells are the same, so that the
# own checks find them in the ECO's folder.
$(ECO_BUILD)/11_eco.odb $(ECO_BUILD)/spares_used.txt &: $(ECO_BUILD)/11_eco.sum
	ECO_START=$(BUILD)/11_eco.odb ECO_SPARE_MAP=$(BUILD)/spare_map.txt $(call eco_stage,flow/eco1.tcl,$(ECO_BUILD)/11_eco.log)
	for file in placed.def 3_scan.def 3_scan.odb 6_stitch.log; do ln -sfn ../$$file $(ECO_BUILD)/$$file; done

# hand-off views, by release 1.0's scripts
$(ECO_BUILD)/12_final.sum: $(ECO_BUILD)/11_eco.odb flow/finish.tcl $(BACKEND_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

# The spare map marks the cells that the ECO used, and the map for the spare check leaves them out.
$(ECO_BUILD)/$(TOP).def $(ECO_BUILD)/$(TOP).v $(ECO_BUILD)/$(TOP)_power.v $(ECO_BUILD)/$(TOP).lef \
$(foreach mode,$(ECO_MODES),$(ECO_BUILD)/$(TOP)_$(mode).sdc) $(ECO_BUILD)/$(TOP)_spares.txt \
$(ECO_BUILD)/spare_map.txt &: $(ECO_BUILD)/12_final.sum $(ECO_BUILD)/spares_used.txt
	$(call eco_stage,flow/finish.tcl,$(ECO_BUILD)/12_final.log)
	awk 'NR == FNR { if (FNR > 1) used[$$1] = 1; next } FNR == 1 { print $$0, "state"; next } \
		{ print $$0, ($$2 in used ? "used" : "free") }' $(ECO_BUILD)/spares_used.txt $(ECO_BUILD)/$(TOP)_spares.txt \
		> $(ECO_BUILD)/$(TOP)_spares.marked && mv $(ECO_BUILD)/$(TOP)_spares.marked $(ECO_BUILD)/$(TOP)_spares.txt
	awk 'NR == FNR { if (FNR > 1) used[$$1] = 1; next } !($$2 in used)' $(ECO_BUILD)/spares_used.txt \
		$(BUILD)/spare_map.txt > $(ECO_BUILD)/spare_map.txt
	test $$(grep -c ' used$$' $(ECO_BUILD)/$(TOP)_spares.txt) -eq $$(($$(wc -l < $(ECO_BUILD)/spares_used.txt) - 1))

$(ECO_BUILD)/13_extract.sum: $(ECO_BUILD)/$(TOP).def flow/extract.tcl flow/settings.tcl FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/$(TOP)_$(corner).spef) &: $(ECO_BUILD)/13_extract.sum
	FLOW_RESULTS=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) openroad -threads $(THREADS) -no_init -exit flow/extract.tcl \
		> $(ECO_BUILD)/13_extract.log 2>&1 || { tail -20 $(ECO_BUILD)/13_extract.log; exit 1; }

$(ECO_BUILD)/$(TOP)_%.lib: $(ECO_BUILD)/$(TOP)_%.spef $(ECO_BUILD)/11_eco.odb flow/views.tcl constraints/func.sdc
	FLOW_CORNER=$* $(call eco_stage,flow/views.tcl,$(ECO_BUILD)/views_$*.log)

# filled GDS, by release 1.0's merge and fill
$(ECO_BUILD)/14_gds.sum: $(ECO_BUILD)/$(TOP).def flow/gds.py FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(ECO_BUILD)/$(TOP).gds: $(ECO_BUILD)/14_gds.sum
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(ECO_BUILD)/$(TOP).def -rd gds=$@ -rd top=$(TOP) \
		> $(ECO_BUILD)/14_gds.log 2>&1 || { tail -30 $(ECO_BUILD)/14_gds.log; exit 1; }

eco1-handoff: $(ECO_HANDOFF)
	@ls -l $(ECO_HANDOFF)

# own checks on the ECO layout
# The release checks run again with the ECO's folder as the build folder. Its views are marked as old, so that the
# checks read them without remaking them through release 1.0's stage rules.
ECO_OLD := $(foreach file,11_eco.odb $(TOP).def $(TOP).v $(TOP)_power.v $(TOP).lef $(TOP).gds spare_map.txt \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef $(TOP)_$(corner).lib) placed.def 3_scan.def 3_scan.odb, \
	-o $(ECO_BUILD)/$(file))
ECO_OWN_CHECKS := check-scan check-scan-bad check-xprop check-xprop-bad backend-checks backend-checks-fail \
	check-density check-density-bad fill-timing check-fill-timing-bad check-bist check-bist-bad mode-power

.PHONY: eco1-checks eco1-check-floorplan eco1-check-abstract eco1-check-views

eco1-checks:
	status=0; \
	$(MAKE) --no-print-directory eco1-check-floorplan eco1-check-abstract check-base-layers check-base-layers-bad \
		|| status=1; \
	$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) BUILD=$(ECO_BUILD) $(ECO_OLD) || status=1; \
	test $$status -eq 0 && echo 'PASS eco1 own checks' || { echo 'FAIL eco1 own checks: see the failures above'; exit 1; }

# The final layout is checked, since its placement is release 1.0's. A die one row taller than the frozen outline
# must fail.
eco1-check-floorplan:
	python3 scripts/check_floorplan.py --def $(ECO_BUILD)/$(TOP).def --floorplan $(BUILD)/3_scan.def \
		--settings flow/settings.tcl
	! python3 scripts/check_floorplan.py --def $(ECO_BUILD)/$(TOP).def --floorplan $(BUILD)/3_scan.def \
		--settings tests/cases/floorplan_outline/settings.tcl > $(ECO_BUILD)/floorplan_outline.log
	grep 'FAIL die 0.00 0.00 2681.28 1912.68 um, frozen outline 0.00 0.00 2681.28 1916.46 um' \
		$(ECO_BUILD)/floorplan_outline.log

# chip integration keeps release 1.0's abstract
eco1-check-abstract:
	cmp $(BUILD)/$(TOP).lef $(ECO_BUILD)/$(TOP).lef && echo 'PASS abstract: the ECO abstract equals release 1.0'"'"'s'

eco1-check-views:
	$(MAKE) --no-print-directory check-views check-views-bad BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) $(ECO_OLD)

# picture of the ECO's routed layout
eco1-image: $(ECO_BUILD)/final_layout.png

$(ECO_BUILD)/final_layout.png: $(ECO_BUILD)/$(TOP).def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) openroad -threads $(THREADS) -no_init \
		-exit flow/final_picture.tcl > $(ECO_BUILD)/final_picture.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/final_picture.log; exit 1; }
	test -s $@

# sign-off checks on the patched sources
eco1-sources-signoff: $(ECO_SRC)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j 4 \
		--out $(ECO_BUILD)/sources_signoff
