# Included by the top Makefile after tools/tools.mk, which gives BUILD, FLOW_SDC, THREADS and layout_stage.

BACKEND_SETTINGS := flow/settings.tcl flow/scenes.tcl flow/test_enables.tcl flow/test_points.tcl flow/read_banks.tcl $(wildcard constraints/*.sdc)
KLAYOUT ?= klayout
VIEW_CORNERS := slow typ fast
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CELL_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: spares cts detail-route eco final final-timing port-timing clock-report views gds backend handoff final-image backend-checks backend-checks-fail FORCE

spares: $(BUILD)/8_spares.odb
cts: $(BUILD)/9_cts.odb
detail-route: $(BUILD)/10_route.odb
eco: $(BUILD)/11_eco.odb
final: $(BUILD)/$(TOP).def
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(TOP)_$(corner).lib)
gds: $(BUILD)/$(TOP).gds
backend: gds views

MODES := func bist shift capture
# scan shift runs at 25 MHz in both grades and has one view
GRADE_MODES := func bist capture
SDC_VIEWS := $(foreach mode,$(MODES),$(BUILD)/$(TOP)_$(mode).sdc) $(foreach mode,$(GRADE_MODES),$(BUILD)/$(TOP)_$(mode)_133.sdc)
HANDOFF := $(BUILD)/$(TOP).gds $(BUILD)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(TOP)_$(corner).lib) \
	$(BUILD)/$(TOP).v $(BUILD)/$(TOP)_power.v $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(TOP)_$(corner).spef) \
	$(SDC_VIEWS) $(BUILD)/$(TOP)_spares.txt

# every view that chip integration receives
handoff: $(HANDOFF)
	@ls -l $(HANDOFF)

# A stage runs again only when the content of its inputs changes. Each stage's sum file lists their checksums and is
# rewritten only when one differs, so its time stamp moves only then.
# $(call inputs_sum,sum file,inputs)
define inputs_sum
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(BUILD)/8_spares.sum: $(BUILD)/6_stitch.odb flow/spares.tcl flow/load.tcl flow/settings.tcl FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/8_spares.odb $(BUILD)/spare_map.txt &: $(BUILD)/8_spares.sum
	$(call layout_stage,flow/spares.tcl,$(BUILD)/8_spares.log)

$(BUILD)/9_cts.sum: $(BUILD)/8_spares.odb flow/cts.tcl tools/hooks/cts.tcl $(BACKEND_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/9_cts.odb: $(BUILD)/9_cts.sum
	$(call layout_stage,flow/cts.tcl,$(BUILD)/9_cts.log)

$(BUILD)/10_route.sum: $(BUILD)/9_cts.odb flow/detail_route.tcl $(BACKEND_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/10_route.odb: $(BUILD)/10_route.sum
	$(call layout_stage,flow/detail_route.tcl,$(BUILD)/10_route.log)

# Parasitics at each corner, extracted by the open extractor, since the router's own extraction gave about 5% more
# capacitance than the sign-off timing reads and cannot be scaled by corner (tools/README.rst).
# $(call extract,layout name,parasitics name,log)
define extract
	EXTRACT_LAYOUT=$(1) EXTRACT_PARASITICS=$(2) FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FLOW_SDC) \
		openroad -threads $(THREADS) -no_init -exit flow/extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

$(BUILD)/10_extract.sum: $(BUILD)/10_route.odb flow/extract.tcl flow/settings.tcl FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/10_route_slow.spef $(BUILD)/10_route_fast.spef &: $(BUILD)/10_extract.sum
	$(call extract,10_route,10_route,$(BUILD)/10_extract.log)

# the last repairs, timed on the routed layout's corner parasitics
$(BUILD)/11_eco.sum: $(BUILD)/10_route.odb $(BUILD)/10_route_slow.spef $(BUILD)/10_route_fast.spef flow/eco.tcl \
	flow/eco_capacitance.tcl $(BACKEND_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

# the repairs, then the capacitance of their routes on the extracted layout
$(BUILD)/11_eco.odb: $(BUILD)/11_eco.sum
	FLOW_CORNER_SPEF=$(BUILD)/10_route $(call layout_stage,flow/eco.tcl,$(BUILD)/11_eco.log)
	$(call layout_stage,flow/eco_capacitance.tcl,$(BUILD)/11_eco_capacitance.log)

# hand-off views
$(BUILD)/12_final.sum: $(BUILD)/11_eco.odb flow/finish.tcl $(BACKEND_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/$(TOP).def $(BUILD)/$(TOP).v $(BUILD)/$(TOP)_power.v $(BUILD)/$(TOP).lef $(SDC_VIEWS) \
$(BUILD)/$(TOP)_spares.txt &: $(BUILD)/12_final.sum
	$(call layout_stage,flow/finish.tcl,$(BUILD)/12_final.log)

$(BUILD)/13_extract.sum: $(BUILD)/$(TOP).def flow/extract.tcl flow/settings.tcl FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(TOP)_$(corner).spef) &: $(BUILD)/13_extract.sum
	$(call extract,$(TOP),$(TOP),$(BUILD)/13_extract.log)

# final timing of every mode and corner of both grades on the hand-off parasitics
final-timing: $(BUILD)/13_timing.rpt

$(BUILD)/13_timing.sum: $(BUILD)/11_eco.odb $(BUILD)/$(TOP)_slow.spef $(BUILD)/$(TOP)_fast.spef flow/final_timing.tcl \
	$(BACKEND_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/13_timing.rpt: $(BUILD)/13_timing.sum
	FLOW_CORNER_SPEF=$(BUILD)/$(TOP) $(call layout_stage,flow/final_timing.tcl,$(BUILD)/13_timing.log)

# the final layout timed again after each grade's sign-off run, with the port delays of its sessions
# Sign-off's files are summed in the recipe and are no prerequisites, so that a missing one fails the stage.
SIGNOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
signoff_port_delays = $(foreach mode,$(MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(1)/timing/$(mode)/$(corner)/effective.sdc))

port-timing: $(BUILD)/15_port_timing.rpt $(BUILD)/15_port_timing_133.rpt

$(BUILD)/15_port_timing.sum: $(BUILD)/11_eco.odb $(BUILD)/$(TOP)_slow.spef $(BUILD)/$(TOP)_fast.spef flow/port_timing.tcl \
	$(BACKEND_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^) $(SIGNOFF_OUT)/report.json $(call signoff_port_delays,$(SIGNOFF_OUT)))

$(BUILD)/15_port_timing.rpt: $(BUILD)/15_port_timing.sum
	FLOW_CORNER_SPEF=$(BUILD)/$(TOP) FLOW_SIGNOFF=$(SIGNOFF_OUT) $(call layout_stage,flow/port_timing.tcl,$(BUILD)/15_port_timing.log)

$(BUILD)/15_port_timing_133.sum: $(BUILD)/11_eco.odb $(BUILD)/$(TOP)_slow.spef $(BUILD)/$(TOP)_fast.spef flow/port_timing.tcl \
	$(BACKEND_SETTINGS) FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^) $(SIGNOFF_OUT_133)/report.json $(call signoff_port_delays,$(SIGNOFF_OUT_133)))

$(BUILD)/15_port_timing_133.rpt: $(BUILD)/15_port_timing_133.sum
	FLOW_GRADE=133 FLOW_CORNER_SPEF=$(BUILD)/$(TOP) FLOW_SIGNOFF=$(SIGNOFF_OUT_133) \
		$(call layout_stage,flow/port_timing.tcl,$(BUILD)/15_port_timing_133.log)

$(BUILD)/$(TOP)_%.lib: $(BUILD)/$(TOP)_%.spef $(BUILD)/11_eco.odb flow/views.tcl constraints/func.sdc
	FLOW_CORNER=$* $(call layout_stage,flow/views.tcl,$(BUILD)/views_$*.log)

# nets that the fill keeps away from, picked on the final layout's slow parasitics
$(BUILD)/14_keep_out.sum: $(BUILD)/11_eco.odb $(BUILD)/$(TOP)_slow.spef flow/fill_keep_out.tcl flow/settings.tcl \
	constraints/func.sdc FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/fill_keep_out.txt: $(BUILD)/14_keep_out.sum
	FLOW_TOP=$(TOP) $(call layout_stage,flow/fill_keep_out.tcl,$(BUILD)/14_keep_out.log)

$(BUILD)/14_gds.sum: $(BUILD)/$(TOP).def $(BUILD)/fill_keep_out.txt flow/gds.py FORCE
	$(call inputs_sum,$@,$(filter-out FORCE,$^))

$(BUILD)/$(TOP).gds: $(BUILD)/14_gds.sum
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(BUILD)/$(TOP).def -rd gds=$@ -rd top=$(TOP) \
		-rd keep_out=$(BUILD)/fill_keep_out.txt > $(BUILD)/14_gds.log 2>&1 || { tail -30 $(BUILD)/14_gds.log; exit 1; }

# picture of the final routed layout
final-image: $(BUILD)/final_layout.png

$(BUILD)/final_layout.png: $(BUILD)/$(TOP).def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FLOW_SDC) openroad -threads $(THREADS) -no_init -exit \
		flow/final_picture.tcl > $(BUILD)/final_picture.log 2>&1 || { tail -20 $(BUILD)/final_picture.log; exit 1; }
	test -s $@

# own checks on the hand-off layout
backend-checks: $(BUILD)/$(TOP).def $(BUILD)/spare_map.txt $(BUILD)/$(TOP).gds
	python3 scripts/check_decap.py --def $(BUILD)/$(TOP).def --lef $(CELL_LEFS)
	python3 scripts/check_spares.py --def $(BUILD)/$(TOP).def --lef $(CELL_LEFS) --map $(BUILD)/spare_map.txt
	python3 scripts/check_spare_clock.py --netlist $(BUILD)/$(TOP).v --def $(BUILD)/$(TOP).def --lef $(CELL_LEFS)
	$(KLAYOUT) -zz -r scripts/check_topmetal2.py -rd gds=$(BUILD)/$(TOP).gds

# each own check seen failing on its bad case
backend-checks-fail:
	! python3 scripts/check_decap.py --def tests/cases/decap_short/layout.def --lef $(CELL_LEFS)
	! python3 scripts/check_spares.py --def tests/cases/spares_far/layout.def --lef $(CELL_LEFS) \
		--map tests/cases/spares_far/spare_map.txt
	! python3 scripts/check_spare_clock.py --netlist $(BUILD)/$(TOP).v --def $(BUILD)/$(TOP).def --lef $(CELL_LEFS) \
		--free-clock spare_000_flop_1 > $(BUILD)/spare_clock_bad.log
	grep -q "^FAIL spare clock (netlist): spare_000_flop_1 clocked from port/clk, not from a spare clock gate" $(BUILD)/spare_clock_bad.log
	! $(KLAYOUT) -zz -r scripts/check_topmetal2.py -rd gds=tests/cases/topmetal2/layout.gds.txt

# clock tree of the final layout: buffers, gates, levels, insertion delay, gated banks against their neighbours
clock-report: $(BUILD)/clock_tree_slow.rpt $(BUILD)/clock_tree_fast.rpt

$(BUILD)/clock_tree_%.rpt: $(BUILD)/11_eco.odb $(BUILD)/$(TOP)_%.spef flow/clock_report.tcl constraints/func.sdc
	CLOCK_REPORT=$@ FLOW_CORNER=$* $(call layout_stage,flow/clock_report.tcl,$(BUILD)/clock_tree_$*.log)
	cat $@
