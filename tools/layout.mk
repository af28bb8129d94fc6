# Layout stages with laypnr, pictures and the floorplan check with openroad

LAYOUT_TOOL ?= laypnr
VIEW_TOOL ?= openroad
THREADS ?= 4
LAYOUT_DIR ?= $(OUT)/layout
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
FUNC_SDC ?= flow/constraints/$(TOP)_func.sdc

# The netlist comes from synthesis unless another one is named
LAYOUT_NETLIST_STEP = $(if $(filter $(SYNTH_DIR)/$(TOP).v,$(NETLIST)),synth,libs)

LAYOUT_OPTIONS ?= tools/layout_options.tcl
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LIB_DIR=$(LIB_DIR) NETLIST=$(NETLIST) \
  FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS)
LAYOUT_INPUTS = $(FUNC_SDC) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS) \
  $(filter %_SS.lib,$(LIB_OUTPUTS)) $(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl \
  flow/lib/flow.tcl flow/common/setup.tcl $(DESIGN_FLOW_DIR)/setup.tcl flow/common/picture.tcl tools/layout.mk $(LAYOUT_OPTIONS)

# One stage: laypnr runs the stage script, then openroad draws the stage's
# DEF. The stage scripts are shared, and each reads the design's settings
# from DESIGN_FLOW_DIR. LAYOUT_SCRIPT_RUN takes a script from elsewhere.
LAYOUT_RUN = $(call LAYOUT_SCRIPT_RUN,$(1),flow/common/$(1).tcl)

define LAYOUT_SCRIPT_RUN
mkdir -p $(LAYOUT_DIR) && \
  { $(LAYOUT_ENV) $(LAYOUT_TOOL) -threads $(THREADS) -exit $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 \
    || { tail -n 30 $(LAYOUT_DIR)/$(1).log; echo "$(1) failed, see $(LAYOUT_DIR)/$(1).log"; exit 1; }; } && \
  { ! grep -n "^Error\|^\[ERROR" $(LAYOUT_DIR)/$(1).log || exit 1; } && \
  { ! grep -n "\[WARNING STA-[0-9]*\] .* not found\|\[WARNING STA-[0-9]*\] .* does nothing" $(LAYOUT_DIR)/$(1).log \
    || { echo "$(1): a constraint matches nothing"; exit 1; }; } && \
  $(LAYOUT_ENV) STAGE=$(1) QT_QPA_PLATFORM=offscreen \
    $(VIEW_TOOL) -no_init -exit flow/common/picture.tcl > $(LAYOUT_DIR)/$(1).picture.log 2>&1 && \
  { grep -h "^[a-z_]*: .*WNS\|^Design area\|^Die\|^Scan flops\|^Hold buffers\|^Router violations\|^final \|^ECO" $(LAYOUT_DIR)/$(1).log || true; }
endef

# Stages after placement repair hold at the fast corner too, and the final
# reports time the typical one as well
CORNER_INPUTS = $(LAYOUT_INPUTS) $(filter %_FF.lib,$(LIB_OUTPUTS))
FINAL_INPUTS = $(CORNER_INPUTS) $(filter %_TT.lib,$(LIB_OUTPUTS))

# GDS merge in KLayout: the kit's cells from their GDS, the macros as black
# boxes with no layout of their own
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fake.*
GDS_RUN = $(GDS_PYTHON) scripts/def_to_gds.py --def $(LAYOUT_DIR)/final.def \
  --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --gds $(CELL_GDS) --allow-empty '\''$(GDS_ALLOW_EMPTY)'\'' --out $(LAYOUT_DIR)/final.gds \
  > $(LAYOUT_DIR)/gds.log 2>&1 || { cat $(LAYOUT_DIR)/gds.log; exit 1; }

.PHONY: floorplan place floorplan-check cts route route-eco final

floorplan: $(LAYOUT_NETLIST_STEP)
	@$(STAMP) $(LAYOUT_DIR)/floorplan.stamp --name floorplan \
	  --inputs $(NETLIST) $(LAYOUT_INPUTS) flow/common/floorplan.tcl $(DESIGN_FLOW_DIR)/floorplan.tcl \
	  --outputs $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/floorplan.png \
	  --run '$(call LAYOUT_RUN,floorplan)'

place: floorplan
	@$(STAMP) $(LAYOUT_DIR)/place.stamp --name place \
	  --inputs $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_INPUTS) flow/common/place.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl flow/common/scan_procs.tcl flow/common/check_place.tcl \
	  --outputs $(LAYOUT_DIR)/scan.def $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def \
	    $(LAYOUT_DIR)/place.v $(LAYOUT_DIR)/scan_chains.tsv \
	    $(LAYOUT_DIR)/place.png $(LAYOUT_DIR)/reports/place.timing.rpt \
	  --run '$(call LAYOUT_RUN,place)'

# The placed design against the floorplan and scan targets
floorplan-check: place
	$(LAYOUT_ENV) $(VIEW_TOOL) -no_init -exit scripts/check_floorplan.tcl

cts: place
	@$(STAMP) $(LAYOUT_DIR)/cts.stamp --name cts \
	  --inputs $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/scan_chains.tsv $(CORNER_INPUTS) flow/common/cts.tcl $(DESIGN_FLOW_DIR)/cts.tcl \
	    flow/common/scan_restitch.tcl flow/common/scan_procs.tcl \
	  --outputs $(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/cts.png \
	    $(LAYOUT_DIR)/cts.v $(LAYOUT_DIR)/scan_chains_cts.tsv \
	    $(LAYOUT_DIR)/reports/cts.timing.rpt $(LAYOUT_DIR)/reports/cts.hold.rpt \
	  --run '$(call LAYOUT_RUN,cts)'

route: cts
	@$(STAMP) $(LAYOUT_DIR)/route.stamp --name route \
	  --inputs $(LAYOUT_DIR)/cts.odb $(CORNER_INPUTS) flow/common/route.tcl \
	  --outputs $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.def $(LAYOUT_DIR)/route.png \
	    $(LAYOUT_DIR)/reports/route.congestion.rpt \
	  --run '$(call LAYOUT_RUN,route)'

# The routed design's repair round. A functional ECO names its own stage
# as FINAL_FROM.
FINAL_FROM ?= route-eco

route-eco: route
	@$(STAMP) $(LAYOUT_DIR)/eco.stamp --name eco \
	  --inputs $(LAYOUT_DIR)/route.odb $(FINAL_INPUTS) flow/common/eco.tcl $(DESIGN_FLOW_DIR)/eco.tcl \
	  --outputs $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/eco.png \
	  --run '$(call LAYOUT_RUN,eco)'

# Extraction, reports at every corner, the picture and the GDS
final: $(FINAL_FROM)
	@$(STAMP) $(LAYOUT_DIR)/final.stamp --name final \
	  --inputs $(LAYOUT_DIR)/eco.odb $(FINAL_INPUTS) flow/common/final.tcl scripts/def_to_gds.py $(CELL_GDS) \
	  --outputs $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png $(LAYOUT_DIR)/reports/final.summary.rpt $(LAYOUT_DIR)/final.v \
	    $(foreach corner,$(CORNERS),$(LAYOUT_DIR)/spef/$(corner).spef) \
	  --run '$(call LAYOUT_RUN,final) && $(GDS_RUN) && cat $(LAYOUT_DIR)/reports/final.summary.rpt'
