# Included by the top Makefile after scripts/checks.mk, which gives CHECKS and KIT_MODELS, and after tools/checks.mk,
# which gives RTL_SIM.

COMPARE_RELEASE_COMMIT := a0654fc
COMPARE_RELEASE := $(BUILD)/release30_prefixed
COMPARE_SEEDS ?= 1 2 3 4 5 6 7 8
COMPARE_CYCLES ?= 1000000
COMPARE_BAD_SEEDS ?= 1 2 3 4
COMPARE_BAD_CYCLES ?= 500000
COMPARE_PERIOD_NS ?= 7.5
COMPARE = python3 scripts/compare_rtl.py --reference $(COMPARE_RELEASE)/files.txt --models $(KIT_MODELS) \
	--simulator '$(RTL_SIM)' --period $(COMPARE_PERIOD_NS) --jobs $(THREADS)
COMPARE_BAD := $(CHECKS)/compare_bad

.PHONY: rtl-compare rtl-compare-bad

# release 3.0's RTL with every module of the design prefixed r30_, in a folder of its own, since the RTL proof
# writes the plain copy into release30
$(COMPARE_RELEASE)/files.txt: scripts/rename_release.py
	rm -rf $(COMPARE_RELEASE)
	python3 scripts/rename_release.py --commit $(COMPARE_RELEASE_COMMIT) --prefix r30_ --out $(COMPARE_RELEASE)

rtl-compare: $(COMPARE_RELEASE)/files.txt
	$(COMPARE) --design $(RTL_FILES) --seeds $(COMPARE_SEEDS) --cycles $(COMPARE_CYCLES) --out $(CHECKS)/compare

# One product bit of the lane multiplier inverted for every eighth address, and the engine's applied table write one
# cycle late, must each show a mismatch at m_axis_eq_tdata. A module instance that is neither in the release nor a
# kit cell must stop the renaming.
rtl-compare-bad: $(COMPARE_RELEASE)/files.txt
	for case in multiplier_bit applied_write_late; do \
		rm -rf $(COMPARE_BAD)/$$case && mkdir -p $(COMPARE_BAD)/$$case/src; \
		cp -r $(sort $(dir $(RTL_FILES))) $(COMPARE_BAD)/$$case/src/; \
		patch -s -p1 -d $(COMPARE_BAD)/$$case/src < tests/cases/rtl_compare/$$case.patch || exit 1; \
		$(COMPARE) --design $(addprefix $(COMPARE_BAD)/$$case/src/,$(RTL_FILES)) --seeds $(COMPARE_BAD_SEEDS) \
			--cycles $(COMPARE_BAD_CYCLES) --out $(COMPARE_BAD)/$$case > $(COMPARE_BAD)/$$case/compare.log; \
		status=$$?; grep '^MISMATCH\|^FAIL\|^compare seed' $(COMPARE_BAD)/$$case/compare.log | grep -v ': no ' | head -12; \
		test $$status -ne 0 || { echo "FAIL rtl compare bad: $$case passed"; exit 1; }; \
		grep -q '^MISMATCH at .* port m_axis_eq_tdata: ' $(COMPARE_BAD)/$$case/compare.log \
			|| { echo "FAIL rtl compare bad: $$case shows no mismatch at m_axis_eq_tdata"; exit 1; }; \
	done
	! python3 scripts/rename_release.py --files tests/cases/rtl_compare/unknown_module.sv --prefix r30_ \
		--out $(COMPARE_BAD)/rename > $(COMPARE_BAD)/rename.log
	cat $(COMPARE_BAD)/rename.log
	grep -q '^FAIL rename: .* ceq_lane_retimed u_lane is neither a module of the release nor a kit cell' \
		$(COMPARE_BAD)/rename.log
