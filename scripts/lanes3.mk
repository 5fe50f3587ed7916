# Included by the top Makefile after scripts/checks.mk, which gives CHECKS, KIT_MODELS and SEED, and after
# tools/checks.mk, which gives RTL_SIM.

LANES3_TESTS := lanes3_cut lanes3_noise
LANES3_TOP := gusty_ceq_lanes3
LANES3_OUT := $(CHECKS)/bench_lanes3
LANES3_FILES = $(KIT_MODELS) $(RTL_FILES) tb/ceq_ref_pkg.sv tb/gusty_ceq_tb.sv tb/gusty_ceq_lanes3.sv
LANES3_SIM = $(subst {files},$(LANES3_OUT)/files.f,$(subst {top},$(LANES3_TOP),$(subst {seed},$(SEED),$(RTL_SIM))))

.PHONY: bench-lanes3

# The testbench's three-lane tests on the RTL, one simulation a test. The configuration gusty_ceq_lanes3 builds the
# bench with LANES = 3, so the bench itself never overrides a parameter of the design.
bench-lanes3:
	rm -rf $(LANES3_OUT) && mkdir -p $(LANES3_OUT)
	realpath $(LANES3_FILES) > $(LANES3_OUT)/files.f
	status=0; \
	for test in $(LANES3_TESTS); do \
		log=$(LANES3_OUT)/$$test.log; \
		start=$$(date +%s); \
		$(LANES3_SIM) +test=$$test +lanes=3 > $$log 2>&1; result=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		grep '^BENCH ERROR' $$log | head -10; \
		if [ $$result -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then \
			echo "PASS bench lanes3: $$test ($$seconds s)"; \
		else \
			echo "FAIL bench lanes3: $$test, status $$result, $$(grep -m 1 '^BENCH FAIL' $$log), see $$log"; status=1; \
		fi; \
	done; \
	exit $$status
