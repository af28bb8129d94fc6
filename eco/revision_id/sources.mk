# Release 2.2: ID gives the lane count and revision 0x03, as a metal-only ECO on 2.1's routed layouts

ECO_DIR := eco/revision_id
ECO_BUILD ?= $(OUT)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN_FILE := $(ECO_DIR)/$(if $(filter 3,$(LANES)),design_lanes3.json,design.json)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/*.f model/*.py tests/*.py tests/unit/*.sv tests/unit/*.py \
  tests/unit/run.sh tests/cases/*)

# The design file names its copy from the project's root (build/eco/src or
# build/lanes3/eco/src), and ECO_RTL takes those files from ECO_SRC, so that
# another BUILD gets its own copy.
ECO_DESIGN_SRC := $(shell $(PYTHON) -c "import json; print(json.load(open('$(ECO_DESIGN_FILE)'))['model'].rsplit('/model/', 1)[0])" 2>/dev/null)
ECO_RTL := $(patsubst $(ECO_DESIGN_SRC)/%,$(ECO_SRC)/%,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN_FILE)'))['files']))" 2>/dev/null))

.PHONY: eco-src eco-synth eco-model-test eco-unit eco-function eco-tests-first

# the patched copy, with the bench cases written again by the patched model
# for this lane count
eco-src:
	@$(STAMP) $(ECO_SRC)/.stamp --name eco-src \
	  --inputs $(ECO_PATCHES) $(ECO_SOURCES) $(ECO_DESIGN_FILE) \
	  --options "$(LANES)" \
	  --outputs $(ECO_RTL) $(ECO_SRC)/tests/cases/summary.txt \
	  --run 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r --parents $(ECO_SOURCES) $(ECO_SRC) && \
	    for patch in $(ECO_PATCHES); do patch -p1 -s --forward -d $(ECO_SRC) < $$patch || exit 1; done && \
	    $(PYTHON) $(ECO_SRC)/model/gen_cases.py --lanes $(LANES) > $(ECO_SRC)/tests/cases/summary.txt'

# the patched RTL, synthesized as the base is
ECO_SYNTH_DIR := $(ECO_BUILD)/synth

eco-synth: eco-src
	@$(MAKE) --no-print-directory synth SYNTH_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# CI: the patched model's tests, the unit benches that read ID, and the
# design and bench checks on the patched copy
ECO_UNIT_BENCHES := control status_idle axi_core_reset

eco-model-test: eco-src
	cd $(ECO_SRC) && GE_LANES=$(LANES) $(PYTHON) tests/test_model.py

eco-unit: eco-src
	UNIT_BENCHES="$(ECO_UNIT_BENCHES)" UNIT_DEFINES="-DGE_LANES=$(LANES)" UNIT_BUILD_DIR=$(abspath $(ECO_BUILD))/unit \
	  THREADS=$(THREADS) bash $(ECO_SRC)/tests/unit/run.sh

# The sign-off command reads the copy where the design file names it, so
# this target needs ECO_SRC to be that folder. ECO_FUNCTION_FLAGS can add
# --out DIR.
ECO_FUNCTION_FLAGS ?=

eco-function: eco-src
	@[ "$(abspath $(ECO_SRC))" = "$(abspath $(ECO_DESIGN_SRC))" ] || \
	  { echo "eco-function: $(ECO_DESIGN_FILE) reads $(ECO_DESIGN_SRC), not $(ECO_SRC)"; exit 1; }
	signoff run signoff/$(DESIGN)_revision_id.toml --only lock,design,bench -j $(THREADS) $(ECO_FUNCTION_FLAGS)

# Test first: the bench runs whose cases read ID and the unit benches that
# read it, against 2.1's RTL (each must fail on ID) and the patched RTL
# (each must pass)
ECO_TESTS_FIRST_DIR ?= $(ECO_BUILD)/tests_first

eco-tests-first: eco-src
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) PYTHON=$(PYTHON) bash $(ECO_DIR)/tests_first.sh $(LANES) $(ECO_DESIGN_FILE) $(ECO_SRC) rtl \
	  $(ECO_TESTS_FIRST_DIR)
