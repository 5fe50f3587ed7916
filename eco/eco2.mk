# Included by the top Makefile after flow/backend.mk, which gives BUILD, TOP, inputs_sum, layout_stage and the
# release 2.0 layout's targets.

ECO_BUILD := $(BUILD)/eco2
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
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(BUILD) --only design,bench,coverage,mutants -j 4 \
		--out $(ECO_BUILD)/sources_signoff
