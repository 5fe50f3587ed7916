# Included by the top Makefile after scripts/checks.mk, which gives CHECKS, and eco/eco1.mk, which gives ECO_BUILD.

BASE_LAYERS_CHECK := $(KLAYOUT) -zz -r scripts/check_base_layers.py -rd top=$(TOP) -rd threads=$(THREADS) \
	-rd release=$(BUILD)/$(TOP).gds
BASE_LAYERS_BAD := $(CHECKS)/base_layers_bad

.PHONY: check-base-layers check-base-layers-bad

# The GDS files are not prerequisites, because a missing one must fail the check rather than start the layout flow.
check-base-layers:
	mkdir -p $(ECO_BUILD)/checks/base_layers
	$(BASE_LAYERS_CHECK) -rd eco=$(ECO_BUILD)/$(TOP).gds > $(ECO_BUILD)/checks/base_layers/check.log 2>&1; \
		status=$$?; cat $(ECO_BUILD)/checks/base_layers/check.log; test $$status -eq 0

# a Cont square and a GatPoly rectangle added in the core must fail
check-base-layers-bad:
	mkdir -p $(BASE_LAYERS_BAD)
	$(KLAYOUT) -zz -r scripts/gds_add_shapes.py -rd gds=$(BUILD)/$(TOP).gds -rd top=$(TOP) \
		-rd shapes=tests/cases/base_layers/front_end.gds.txt -rd out=$(BASE_LAYERS_BAD)/$(TOP).gds
	$(BASE_LAYERS_CHECK) -rd eco=$(BASE_LAYERS_BAD)/$(TOP).gds > $(BASE_LAYERS_BAD)/check.log 2>&1; \
		status=$$?; cat $(BASE_LAYERS_BAD)/check.log; test $$status -ne 0
	grep '^FAIL base layers: ' $(BASE_LAYERS_BAD)/check.log | grep -q 'Cont/0'
	grep '^FAIL base layers: ' $(BASE_LAYERS_BAD)/check.log | grep -q 'GatPoly/0'
