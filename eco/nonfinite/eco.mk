# Release 1.2: the non-finite report as an ECO on the routed 1.1 layout

ECO_DIR := eco/nonfinite
ECO_BUILD ?= $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES := $(RTL_FILES) $(wildcard rtl/models/*.v tb/*.sv tb/*.f model/*.py tests/*.py tests/unit/*.sv tests/unit/*.py \
  tests/unit/run.sh tests/cases/*)
ECO_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))" 2>/dev/null)

.PHONY: eco-src

# The patched copy of the sources. The patched model writes the bench cases
# over the 1.1 ones, and the unit benches' vectors stay as they are.
eco-src:
	@$(STAMP) $(ECO_SRC)/.stamp --name eco-src \
	  --inputs $(ECO_PATCHES) $(ECO_SOURCES) $(ECO_DESIGN) \
	  --outputs $(ECO_RTL) \
	  --run 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r --parents $(ECO_SOURCES) $(ECO_SRC) && \
	    for patch in $(ECO_PATCHES); do patch -p1 -s --forward -d $(ECO_SRC) < $$patch || exit 1; done && \
	    $(PYTHON) $(ECO_SRC)/model/gen_cases.py > $(ECO_SRC)/tests/cases/summary.txt'

# The patched RTL, synthesised as 1.1 was
ECO_SYNTH_DIR := $(ECO_BUILD)/synth

.PHONY: eco-synth

eco-synth: eco-src
	@$(MAKE) --no-print-directory synth SYNTH_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# The ECO layout: the script on a copy of the 1.1 database, then the 1.1
# final stage on its result
ECO_LAYOUT := $(ECO_BUILD)/layout
BASE_LAYOUT := $(BUILD)/layout
ECO_ENV = LAYOUT_DIR=$(ECO_LAYOUT) FINAL_FROM=eco-layout VIEWS_DIR=$(ECO_BUILD)/views \
  VIEWS_CHECK_DIR=$(ECO_BUILD)/views_check

.PHONY: eco eco-base eco-layout eco-checks eco-four-state eco-model-test eco-unit eco-function eco-early signoff-eco

eco-base:
	@$(MAKE) --no-print-directory final LAYOUT_DIR=$(BASE_LAYOUT)

eco-layout:
	@$(STAMP) $(LAYOUT_DIR)/eco.stamp --name eco-layout \
	  --inputs $(BASE_LAYOUT)/final.odb $(BASE_LAYOUT)/scan_chains_cts.tsv $(FINAL_INPUTS) $(ECO_DIR)/eco.tcl \
	  --outputs $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def \
	    $(LAYOUT_DIR)/scan_chains.tsv $(LAYOUT_DIR)/scan_chains_cts.tsv $(LAYOUT_DIR)/eco.png \
	  --run 'export BASE_DB=$(BASE_LAYOUT)/final.odb BASE_CHAINS=$(BASE_LAYOUT)/scan_chains_cts.tsv; \
	    $(call LAYOUT_SCRIPT_RUN,eco,$(ECO_DIR)/eco.tcl)'

eco: eco-synth eco-base
	@$(MAKE) --no-print-directory final $(ECO_ENV)

# The project's checks on the ECO layout, as on 1.1
eco-four-state: eco-synth
	$(PYTHON) scripts/four_state_sim.py --out $(ECO_BUILD)/dft/four_state_rtl --files $(ECO_RTL)
	$(PYTHON) scripts/four_state_sim.py --out $(ECO_BUILD)/dft/four_state_synth --netlist $(ECO_SYNTH_DIR)/$(TOP).v

eco-checks: eco eco-four-state
	@$(MAKE) --no-print-directory floorplan-check LAYOUT_DIR=$(BASE_LAYOUT) PLACED_DEF=$(ECO_LAYOUT)/final.def
	@$(MAKE) --no-print-directory scan-shift-final skew views views-check cell-usage-final hold-buffers $(ECO_ENV) \
	  SCAN_SHIFT_FINAL_DIR=$(ECO_BUILD)/dft/shift_final CELL_USAGE_FINAL=$(ECO_BUILD)/cell_usage_final.txt
	@$(MAKE) --no-print-directory idle-power ROUTED=1 $(ECO_ENV) IDLE_POWER_DIR=$(ECO_BUILD)/idle_power \
	  IDLE_POWER_CASES=$(ECO_SRC)/tests/cases

signoff-eco: eco-checks
	signoff run signoff/$(TOP)_nonfinite.toml $(SIGNOFF_FLAGS)

# CI: the patched model's tests, the control and clipper unit benches, and
# the ECO's design and bench checks on the patched sources
eco-unit: eco-src
	UNIT_BENCHES="control clipper" UNIT_BUILD_DIR=$(CURDIR)/$(ECO_BUILD)/unit bash $(ECO_SRC)/tests/unit/run.sh

eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) tests/test_model.py

eco-function: eco-model-test eco-unit
	signoff run signoff/$(TOP)_nonfinite.toml --only lock,design,bench

# The ECO configuration's constraints against its limits, on the
# resynthesised netlist, since CI builds no ECO layout
eco-early: eco-synth
	signoff run signoff/$(TOP)_nonfinite.toml --early $(ECO_SYNTH_DIR)/$(TOP).v
