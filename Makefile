# Geometry engine build

# Two designs come from one RTL: the two-lane block and the three-lane
# derivative, which defines GE_LANES as 3 in its design file. Each has its
# own layout settings in flow/DESIGN and its own build folder.
DESIGN ?= geometry_engine
THREADS ?= 4
BUILD ?= build

ifeq ($(DESIGN),geometry_engine)
LANES := 2
OUT ?= $(BUILD)
DESIGN_FILE := design.json
else ifeq ($(DESIGN),geometry_engine_lanes3)
LANES := 3
OUT ?= $(BUILD)/lanes3
DESIGN_FILE := design_lanes3.json
else
$(error DESIGN is geometry_engine or geometry_engine_lanes3, not $(DESIGN))
endif
export DESIGN_FLOW_DIR := flow/$(DESIGN)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

TOP := geometry_engine

# A stage is redone when the content of its inputs or its options change,
# whatever the files' dates say, so every recipe runs through the stamp script.
STAMP = $(PYTHON) scripts/stamp.py

# RTL in dependency order, from design.json once it lists them
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))" 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/ge_pkg.sv $(filter-out rtl/ge_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# restricted libraries
LIB_DIR := $(BUILD)/lib
CORNERS := SS TT FF
VTS := RVT LVT SLVT
FAMILIES := AO OA INVBUF SIMPLE SEQ
LIB_OUTPUTS := $(foreach vt,$(VTS),$(foreach family,$(FAMILIES),$(foreach corner,$(CORNERS),\
  $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(corner).lib)))
CELL_LEFS := $(LIB_DIR)/asap7sc7p5t_28_R_1x.lef $(LIB_DIR)/asap7sc7p5t_28_L_1x.lef $(LIB_DIR)/asap7sc7p5t_28_SL_1x.lef
LIB_SOURCES := $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*) \
  $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
MACRO_LIBS := $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM)/lib/NLDM/fakeram7_128x64.lib
MACRO_LEFS := $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef

# synthesis at the slow corner, RVT first, then LVT
SYNTH_VTS ?= RVT LVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach family,$(FAMILIES),$(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS.lib))
SYNTH_LEFS = $(TECH_LEF) $(foreach vt,$(SYNTH_VTS),$(LIB_DIR)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x.lef) $(MACRO_LEFS)
SYNTH_TOP ?= $(TOP)
SYNTH_FILES ?= $(RTL_FILES)
SYNTH_PARAMETERS ?= $(if $(filter $(TOP),$(SYNTH_TOP)),LANES=$(LANES))
SYNTH_SDC ?= flow/constraints/geometry_engine_func.sdc
SYNTH_DIR ?= $(OUT)/synth

# equivalence of the synthesized netlist
EQ_DIR ?= $(OUT)/eq
EQ_CLOCKS ?= clk clk_axi
EQ_CONSTANTS ?= scan_en=0 test_mode=0
EQ_REMOVE ?= scan_out

# equivalence of the placed netlist, with its scan chains stitched
EQ_PLACE_DIR ?= $(OUT)/eq_place
EQ_PLACE_NETLIST ?= $(LAYOUT_DIR)/place.v

include tools/tools.mk
-include tools/layout.mk

.PHONY: libs cases unit unit-id synth synth-timing eq eq-place eq-cts

libs:
	@$(STAMP) $(LIB_DIR)/.stamp --name libs \
	  --inputs scripts/make_libs.py $(LIB_SOURCES) \
	  --options "$(PLATFORM)" \
	  --outputs $(LIB_OUTPUTS) $(CELL_LEFS) $(LIB_DIR)/removed.txt \
	  --run '$(PYTHON) scripts/make_libs.py --platform $(PLATFORM) --out $(LIB_DIR)'

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --lanes 3

unit:
	bash tests/unit/run.sh

# the unit benches that read ID, built for the design's lane count
ID_UNIT_BENCHES := control status_idle axi_core_reset

unit-id:
	UNIT_BENCHES="$(ID_UNIT_BENCHES)" UNIT_DEFINES="-DGE_LANES=$(LANES)" UNIT_BUILD_DIR=$(abspath $(OUT))/unit_id \
	  THREADS=$(THREADS) bash tests/unit/run.sh

synth: libs
	@$(STAMP) $(SYNTH_DIR)/.stamp --name synth \
	  --inputs $(SYNTH_FILES) $(SYNTH_SDC) $(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS) $(LIB_DIR)/removed.txt \
	    tools/synth.tcl tools/tools.mk scripts/check_cells.py scripts/count_cells.py scripts/netlist.py \
	  --options "$(SYNTH_TOP) $(SYNTH_PARAMETERS) $(SYNTH_VTS)" \
	  --outputs $(SYNTH_DIR)/$(SYNTH_TOP).v $(SYNTH_DIR)/cells.txt $(SYNTH_DIR)/hints/hints.lec \
	  --run '$(SYNTH_RUN)'

# OpenSTA's view of the netlist against the functional constraints
synth-timing: synth
	STA_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS)" STA_NETLIST=$(SYNTH_DIR)/$(SYNTH_TOP).v STA_TOP=$(SYNTH_TOP) \
	  STA_SDC=$(SYNTH_SDC) sta -no_splash -exit scripts/sta_synth.tcl > $(SYNTH_DIR)/sta.txt 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/sta.txt; exit 1; }
	grep -E "^worst slack|^tns|slack \(" $(SYNTH_DIR)/sta.txt

eq: synth
	@$(STAMP) $(EQ_DIR).stamp --name eq \
	  --inputs $(SYNTH_DIR)/$(SYNTH_TOP).v $(SYNTH_DIR)/hints/hints.lec $(SYNTH_FILES) \
	    tools/eq.py tools/eq_job.yaml tools/tools.mk \
	  --options "$(SYNTH_TOP) $(SYNTH_PARAMETERS) $(EQ_CLOCKS) $(EQ_CONSTANTS) $(EQ_REMOVE) $(EQ_DIR)" \
	  --run '$(EQ_RUN)'

# The synthesis hints guide the search here too, so synth is a prerequisite.
eq-place: place synth
	@$(STAMP) $(EQ_PLACE_DIR).stamp --name eq-place \
	  --inputs $(EQ_PLACE_NETLIST) $(SYNTH_DIR)/hints/hints.lec $(RTL_FILES) $(EQ_PLACE_LIBS) $(MACRO_LIBS) \
	    tools/eq.py tools/eq_job.yaml tools/tools.mk \
	  --options "$(TOP) $(LANES) $(EQ_CLOCKS) $(EQ_CONSTANTS) $(EQ_REMOVE) $(EQ_PLACE_DIR)" \
	  --run '$(EQ_PLACE_RUN)'

# equivalence of the tree stage's netlist, where the scan chains take their
# final order and the first hold buffers go in
eq-cts: cts synth
	@$(MAKE) --no-print-directory eq-place EQ_PLACE_NETLIST=$(LAYOUT_DIR)/cts.v EQ_PLACE_DIR=$(OUT)/eq_cts

# clock skew over the flops and macro clock pins of clk, at every corner, on
# the extracted final layout
SKEW_LIMIT ?= 80
SKEW_DEF ?= $(LAYOUT_DIR)/final.def
SKEW_SPEF ?= $(LAYOUT_DIR)/spef

.PHONY: skew views

skew: final
	$(PYTHON) scripts/clock_skew.py --def $(SKEW_DEF) $(if $(SKEW_SPEF),--spef-dir $(SKEW_SPEF)) \
	  --corners $(CORNERS) --limit $(SKEW_LIMIT) --layout-dir $(LAYOUT_DIR) \
	  --report $(LAYOUT_DIR)/reports/clock_skew.rpt --log-dir $(LAYOUT_DIR)/reports
# Release 1.1 holds the routed layout to 4,000 hold buffers, from 6,764 in 1.0
HOLD_BUFFER_LIMIT ?= 4000

hold-buffers:
	LAYOUT_DIR=$(LAYOUT_DIR) LIB_DIR=$(LIB_DIR) FUNC_SDC=$(FUNC_SDC) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) \
	  openroad -no_init -exit scripts/hold_buffers.tcl

# hand-off views of the routed block: GDS, LEF abstract, Liberty and SPEF at
# each corner, netlist and constraints. The Liberty views are timed without
# the input driving cells, which the top level sets for itself.
# write_abstract_lef obstructs only the block's own shapes, and its
# -bloat_occupied_layers option covers the pins and M8 and M9 as well, so the
# signal layers are obstructed whole afterwards with an opening at each pin.
# The scan chain view lists each chain from scan_in to scan_out in shift
# order, from the layout's chain order map, with the ports, cells and each
# element's polarity traced in the views' netlist (see scripts/scan_view.py).
# A later layout names its own order map with SCAN_ORDER_MAP.
VIEWS_DIR ?= $(OUT)/views
VIEWS_SDC := $(VIEWS_DIR)/$(TOP)_no_drivers.sdc
SCAN_ORDER_MAP ?= $(LAYOUT_DIR)/scan_chains_cts.tsv
SCAN_VIEW := $(VIEWS_DIR)/$(TOP)_scan.tsv
OBSTRUCTED_LAYERS := M1 M2 M3 M4 M5 M6 M7
VIEWS_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LIB_DIR=$(LIB_DIR) VIEWS_DIR=$(VIEWS_DIR) FUNC_SDC=$(FUNC_SDC)

views: final
	mkdir -p $(VIEWS_DIR)
	{ echo "# generated by make views from $(FUNC_SDC), without its set_driving_cell lines"; \
	  grep -v "^set_driving_cell" $(FUNC_SDC); } > $(VIEWS_SDC)
	for corner in $(CORNERS); do \
	  $(VIEWS_ENV) VIEW=timing CORNER=$$corner VIEWS_SDC=$(VIEWS_SDC) \
	    openroad -no_init -exit scripts/write_views.tcl > $(VIEWS_DIR)/timing_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/timing_$$corner.log; exit 1; }; \
	  cp $(LAYOUT_DIR)/spef/$$corner.spef $(VIEWS_DIR)/$(TOP)_$$corner.spef; \
	done
	$(VIEWS_ENV) VIEW=physical openroad -no_init -exit scripts/write_views.tcl > $(VIEWS_DIR)/physical.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/physical.log; exit 1; }
	$(PYTHON) scripts/obstruct_abstract.py $(VIEWS_DIR)/$(TOP).lef --tech-lef $(TECH_LEF) --layers $(OBSTRUCTED_LAYERS)
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	$(PYTHON) scripts/scan_view.py --order-map $(SCAN_ORDER_MAP) --netlist $(VIEWS_DIR)/$(TOP).v --out $(SCAN_VIEW)
	ls -l $(VIEWS_DIR)

# The views read back: the abstract against the routed DEF, at each corner
# the Liberty model at an empty top level against the routed netlist with
# its SPEF, both under the hand-off SDC, and the scan chain view against the
# chains traced in the views' netlist from port to port
VIEWS_CHECK_DIR ?= $(OUT)/views_check
VIEWS_TOLERANCE ?= 25

.PHONY: views-check vout-ready-paths

views-check: views
	$(VIEWS_ENV) $(PYTHON) scripts/check_views.py --tech-lef $(TECH_LEF) --obstructed-layers $(OBSTRUCTED_LAYERS) \
	  --corners $(CORNERS) --tolerance $(VIEWS_TOLERANCE) --scan-view $(SCAN_VIEW) --out $(VIEWS_CHECK_DIR) --jobs 2

# vout_ready, the one data input without a register behind it, to every
# endpoint at SS on the extracted final layout
vout-ready-paths: final
	$(VIEWS_ENV) CORNER=SS openroad -no_init -exit scripts/vout_ready_paths.tcl > $(LAYOUT_DIR)/reports/vout_ready_paths.rpt
	tail -n 20 $(LAYOUT_DIR)/reports/vout_ready_paths.rpt

# sign-off command: the function checks, the early check of the placed
# layout, and the whole run
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model-test bench function early ci

model-test:
	$(PYTHON) tests/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# The mutant check runs its bench copies side by side. Once, on all 15
# cores, one copy failed to start its script ("Text file busy"), so the
# function checks take the build's thread count as their core count.
function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(THREADS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place.def

# CI: every step runs, and the last line counts them. The model's tests,
# the unit benches, the rate check and the clock-stop runs (both of which
# build both lane counts) do not depend on the design, so only the two-lane
# block runs them. The derivative runs the unit benches that read ID.
CI_STEPS_geometry_engine := model-test unit rates-check clock-stop
CI_STEPS_geometry_engine_lanes3 := unit-id
CI_STEPS := $(CI_STEPS_$(DESIGN)) function four-state synth eq place eq-place floorplan-check scan-shift eq-cts \
  cell-usage early

ci:
	@bash tools/check_tools.sh
	@$(MAKE) --no-print-directory libs
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# CI of both designs side by side, each on THREADS threads, after the
# libraries that they share. Each design's log is printed whole at the end.
.PHONY: ci-both

ci-both:
	@bash tools/check_tools.sh
	@$(MAKE) --no-print-directory libs
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory ci DESIGN=geometry_engine > $(BUILD)/ci/geometry_engine.log 2>&1 & two=$$!; \
	$(MAKE) --no-print-directory ci DESIGN=geometry_engine_lanes3 > $(BUILD)/ci/geometry_engine_lanes3.log 2>&1 & three=$$!; \
	wait $$two; two_status=$$?; wait $$three; three_status=$$?; \
	for design in $(DESIGNS); do echo "==== $$design"; cat $(BUILD)/ci/$$design.log; done; \
	echo "geometry_engine: exit $$two_status; geometry_engine_lanes3: exit $$three_status"; \
	[ $$two_status -eq 0 ] && [ $$three_status -eq 0 ]

# project checks that the sign-off command does not make
.PHONY: four-state scan-shift scan-shift-final cell-usage cell-usage-final

four-state: synth
	$(PYTHON) scripts/four_state_sim.py --out $(OUT)/dft/four_state_rtl --parameter LANES=$(LANES)
	$(PYTHON) scripts/four_state_sim.py --out $(OUT)/dft/four_state_synth --netlist $(SYNTH_DIR)/$(TOP).v

# The chains take their final order in the tree stage, and later stages
# may still buffer their links. Each netlist's chains are traced from port
# to port and held to the placement's chains and the tree stage's order
# before the flush.
SCAN_SHIFT = $(PYTHON) scripts/scan_shift_sim.py --placement-map $(LAYOUT_DIR)/scan_chains.tsv \
  --order-map $(LAYOUT_DIR)/scan_chains_cts.tsv --models rtl/models/fakeram7_128x64.v rtl/models/fakeregfile_64x64.v \
  --threads $(THREADS)

scan-shift: cts
	$(SCAN_SHIFT) --netlist $(LAYOUT_DIR)/cts.v --out $(OUT)/dft/shift

SCAN_SHIFT_FINAL_DIR ?= $(OUT)/dft/shift_final

scan-shift-final: final
	$(SCAN_SHIFT) --netlist $(LAYOUT_DIR)/final.v --out $(SCAN_SHIFT_FINAL_DIR)

CELL_USAGE = $(PYTHON) scripts/cell_usage.py --liberty $(filter %_SS.lib,$(LIB_OUTPUTS)) \
  --lef $(CELL_LEFS) --removed $(LIB_DIR)/removed.txt

cell-usage: place
	$(CELL_USAGE) $(LAYOUT_DIR)/place.v -o $(OUT)/cell_usage.txt

# The routed block as it is handed off: the netlist view, which leaves out
# the taps, fill and decaps, and those cells from the final DEF
CELL_USAGE_FINAL ?= $(OUT)/cell_usage_final.txt

cell-usage-final: views
	$(CELL_USAGE) $(VIEWS_DIR)/$(TOP).v --def $(LAYOUT_DIR)/final.def \
	  $(if $(CELL_USAGE_SPARES),--spares-used $(CELL_USAGE_SPARES)) -o $(CELL_USAGE_FINAL)

# idle against full-load power at SS, on the routed layout's netlist and SS
# parasitics with ROUTED=1 (the figure that counts), on the placed netlist
# with PLACED=1. Before the clock tree the unbuffered gate outputs fail the
# script's activity check, so only the routed figure is valid.
IDLE_POWER_STAGE = $(if $(filter 1,$(ROUTED)),final,$(if $(filter 1,$(PLACED)),place,synth))
IDLE_POWER_INPUT = $(if $(filter 1,$(ROUTED)),--def $(LAYOUT_DIR)/final.def --spef $(LAYOUT_DIR)/spef/SS.spef,\
  --netlist $(if $(filter 1,$(PLACED)),$(LAYOUT_DIR)/place.v,$(SYNTH_DIR)/$(TOP).v))
IDLE_POWER_DIR ?= $(OUT)/idle_power/$(IDLE_POWER_STAGE)
IDLE_POWER_CASES ?= tests/cases/lanes$(LANES)

.PHONY: idle-power

idle-power: $(IDLE_POWER_STAGE)
	$(PYTHON) scripts/idle_power.py $(IDLE_POWER_INPUT) --lib-dir $(LIB_DIR) \
	  --cases $(IDLE_POWER_CASES) --out $(IDLE_POWER_DIR) --threads $(THREADS)

# The whole build from a clean checkout to GDS, the project's own checks and
# the whole sign-off run of each design, one sign-off at a time.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
DESIGNS := geometry_engine geometry_engine_lanes3

.PHONY: signoff checks-design signoff-design release

signoff:
	status=0; for design in $(DESIGNS); do \
	  $(MAKE) --no-print-directory signoff-design DESIGN=$$design || status=1; \
	done; exit $$status

checks-design: final floorplan-check four-state scan-shift scan-shift-final cell-usage skew views views-check cell-usage-final hold-buffers
	$(MAKE) --no-print-directory idle-power ROUTED=1

signoff-design: checks-design
	signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT_DIR) $(SIGNOFF_FLAGS)

# The release runs the same designs at the release bars, nothing open,
# with the derivative's build and checks beside the two-lane block's
# sign-off run: two make jobs, so one sign-off runs at a time. Each design
# is signed off whatever the verdict of the other, and the run fails at the
# end if either failed; build/release holds each step's log and exit
# status.
RELEASE_DIR := $(BUILD)/release
RELEASE_LEVELS := two three
RELEASE_DESIGN_two := geometry_engine
RELEASE_DESIGN_three := geometry_engine_lanes3
RELEASE_CHECKS_two := checks-design
RELEASE_CHECKS_three := checks-design
RELEASE_SIGNOFF_two := geometry_engine.toml -D layout=$(BUILD)/layout
RELEASE_SIGNOFF_three := geometry_engine_lanes3.toml -D layout=$(BUILD)/lanes3/layout

release-checks-two:
release-checks-three: release-checks-two
release-signoff-two: release-checks-two
release-signoff-three: release-checks-three release-signoff-two

release-checks-%:
	@mkdir -p $(RELEASE_DIR)
	@echo "$$(date -u +%H:%M:%S) checks of $* start"
	@$(MAKE) -j1 --no-print-directory $(RELEASE_CHECKS_$*) DESIGN=$(RELEASE_DESIGN_$*) > $(RELEASE_DIR)/checks_$*.log 2>&1; \
	  status=$$?; echo $$status > $(RELEASE_DIR)/checks_$*.status; \
	  echo "$$(date -u +%H:%M:%S) checks of $* exit $$status"; tail -n 5 $(RELEASE_DIR)/checks_$*.log || true

release-signoff-%:
	@echo "$$(date -u +%H:%M:%S) sign-off of $* start"
	@signoff run signoff/$(RELEASE_SIGNOFF_$*) --release > $(RELEASE_DIR)/signoff_$*.log 2>&1; \
	  status=$$?; echo $$status > $(RELEASE_DIR)/signoff_$*.status; \
	  echo "$$(date -u +%H:%M:%S) sign-off of $* exit $$status"; tail -n 3 $(RELEASE_DIR)/signoff_$*.log || true

release:
	@rm -rf $(RELEASE_DIR)
	@$(MAKE) -j2 --no-print-directory release-signoff-three
	@status=0; for level in $(RELEASE_LEVELS); do \
	  for step in checks signoff; do \
	    result=$$(cat $(RELEASE_DIR)/$${step}_$$level.status 2>/dev/null || echo missing); \
	    echo "$$level $$step: exit $$result"; [ "$$result" = 0 ] || status=1; \
	  done; \
	done; exit $$status

# lane rates against the specification's schedule table
include tests/tests.mk
