# Layout stages with laypnr, pictures and the floorplan check with openroad

LAYOUT_TOOL ?= laypnr
VIEW_TOOL ?= openroad
THREADS ?= 4
LAYOUT_DIR ?= $(BUILD)/layout
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
FUNC_SDC ?= flow/constraints/$(TOP)_func.sdc

# The netlist comes from synthesis unless another one is named
LAYOUT_NETLIST_STEP = $(if $(filter $(SYNTH_DIR)/$(TOP).v,$(NETLIST)),synth,libs)

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LIB_DIR=$(LIB_DIR) NETLIST=$(NETLIST) \
  FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM)
LAYOUT_INPUTS = $(FUNC_SDC) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS) \
  $(filter %_SS.lib,$(LIB_OUTPUTS)) $(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl \
  flow/lib/flow.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/picture.tcl tools/layout.mk

# One stage: laypnr runs the stage script, then openroad draws the stage's DEF
define LAYOUT_RUN
mkdir -p $(LAYOUT_DIR) && \
  { $(LAYOUT_ENV) $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/$(TOP)/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
    || { tail -n 30 $(LAYOUT_DIR)/$(1).log; echo "$(1) failed, see $(LAYOUT_DIR)/$(1).log"; exit 1; }; } && \
  { ! grep -n "^Error\|^\[ERROR" $(LAYOUT_DIR)/$(1).log || exit 1; } && \
  { ! grep -n "\[WARNING STA-[0-9]*\] .* not found\|\[WARNING STA-[0-9]*\] .* does nothing" $(LAYOUT_DIR)/$(1).log \
    || { echo "$(1): a constraint matches nothing"; exit 1; }; } && \
  $(LAYOUT_ENV) STAGE=$(1) QT_QPA_PLATFORM=offscreen \
    $(VIEW_TOOL) -no_init -exit flow/$(TOP)/picture.tcl > $(LAYOUT_DIR)/$(1).picture.log 2>&1 && \
  { grep -h "WNS\|^Design area\|^Die\|^Scan flops" $(LAYOUT_DIR)/$(1).log || true; }
endef

.PHONY: floorplan place floorplan-check

floorplan: $(LAYOUT_NETLIST_STEP)
	@$(STAMP) $(LAYOUT_DIR)/floorplan.stamp --name floorplan \
	  --inputs $(NETLIST) $(LAYOUT_INPUTS) flow/$(TOP)/floorplan.tcl \
	  --outputs $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/floorplan.png \
	  --run '$(call LAYOUT_RUN,floorplan)'

place: floorplan
	@$(STAMP) $(LAYOUT_DIR)/place.stamp --name place \
	  --inputs $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_INPUTS) flow/$(TOP)/place.tcl flow/$(TOP)/scan_stitch.tcl flow/$(TOP)/check_place.tcl \
	  --outputs $(LAYOUT_DIR)/scan.def $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def \
	    $(LAYOUT_DIR)/place.v $(LAYOUT_DIR)/scan_chains.tsv \
	    $(LAYOUT_DIR)/place.png $(LAYOUT_DIR)/reports/place.timing.rpt \
	  --run '$(call LAYOUT_RUN,place)'

# The placed design against the floorplan and scan targets
floorplan-check: place
	$(LAYOUT_ENV) $(VIEW_TOOL) -no_init -exit scripts/check_floorplan.tcl
