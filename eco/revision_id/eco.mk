# Release 2.2: the revision ID as a metal-only change on 2.1's routed layout,
# its checks and its sign-off, after the patched sources of sources.mk

ECO_LAYOUT := $(ECO_BUILD)/layout
BASE_LAYOUT := $(OUT)/layout
ECO_OLD_ID := 0x47450002
ECO_NEW_ID := $(if $(filter 3,$(LANES)),0x47450303,0x47450203)
ECO_MAP := $(ECO_LAYOUT)/map.json
ECO_SPARES_USED = $(shell $(PYTHON) -c "import json; print(' '.join(sorted({c for c, p, n in json.load(open('$(ECO_MAP)'))['connect'] if c.startswith('spare_')})))" 2>/dev/null)
ECO_ENV = LAYOUT_DIR=$(ECO_LAYOUT) FINAL_FROM=eco-layout VIEWS_DIR=$(ECO_BUILD)/views \
  VIEWS_CHECK_DIR=$(ECO_BUILD)/views_check

.PHONY: eco eco-layout eco-masks eco-checks eco-four-state eco-eq eco-picture signoff-eco

# The map on the base layout's netlist, the DEF with every other net held,
# the route of the touched nets, and the base DEF with their new wiring.
# Cells, placement and the scan chains stay as they are. The cluster's tie
# net keeps its wiring but for its vias on the spares in use, unless the
# router cannot reach those spares beside it, where it is routed again
# whole.
ECO_HOLD_ARGS = --base $(BASE_LAYOUT)/final.def --edits $(ECO_MAP) --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) \
  --out $(ECO_LAYOUT)/eco_hold.def
eco-layout:
	@$(STAMP) $(ECO_LAYOUT)/eco.stamp --name eco-layout \
	  --inputs $(BASE_LAYOUT)/final.def $(BASE_LAYOUT)/final.v $(BASE_LAYOUT)/scan_chains.tsv \
	    $(BASE_LAYOUT)/scan_chains_cts.tsv $(FINAL_INPUTS) scripts/eco_map.py scripts/eco_def.py \
	    $(ECO_DIR)/route.tcl $(ECO_DIR)/database.tcl $(ECO_DIR)/eco.mk \
	  --options "$(ECO_OLD_ID) $(ECO_NEW_ID) $(THREADS)" \
	  --outputs $(ECO_MAP) $(ECO_LAYOUT)/map.txt $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.odb \
	    $(ECO_LAYOUT)/eco.odb $(ECO_LAYOUT)/eco.png $(ECO_LAYOUT)/scan_chains.tsv $(ECO_LAYOUT)/scan_chains_cts.tsv \
	  --run 'mkdir -p $(ECO_LAYOUT) && \
	    $(PYTHON) scripts/eco_map.py --netlist $(BASE_LAYOUT)/final.v --def $(BASE_LAYOUT)/final.def \
	      --liberty $(filter %_TT.lib,$(LIB_OUTPUTS)) --old-id $(ECO_OLD_ID) --new-id $(ECO_NEW_ID) \
	      --out $(ECO_MAP) --report $(ECO_LAYOUT)/map.txt > $(ECO_LAYOUT)/map.log && \
	    export ECO_SCRATCH_DEF=$(ECO_LAYOUT)/eco_hold.def ECO_ROUTED_DEF=$(ECO_LAYOUT)/eco_route.def && \
	    { { $(PYTHON) scripts/eco_def.py hold $(ECO_HOLD_ARGS) && ( $(call LAYOUT_SCRIPT_RUN,eco_route,$(ECO_DIR)/route.tcl) ); } || \
	      { echo "ECO: the spares cannot be reached beside the kept tie wiring, so the tie net is routed again whole" && \
	        mv $(ECO_LAYOUT)/eco_route.log $(ECO_LAYOUT)/eco_route_trimmed.log && \
	        $(PYTHON) scripts/eco_def.py hold $(ECO_HOLD_ARGS) --no-trim && \
	        $(call LAYOUT_SCRIPT_RUN,eco_route,$(ECO_DIR)/route.tcl); }; } && \
	    $(PYTHON) scripts/eco_def.py splice --base $(BASE_LAYOUT)/final.def --edits $(ECO_MAP) \
	      --routed $(ECO_LAYOUT)/eco_route.def --lef $(CELL_LEFS) --out $(ECO_LAYOUT)/final.def && \
	    cp $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco.def && \
	    cp $(BASE_LAYOUT)/scan_chains.tsv $(BASE_LAYOUT)/scan_chains_cts.tsv $(ECO_LAYOUT)/ && \
	    $(call LAYOUT_SCRIPT_RUN,eco,$(ECO_DIR)/database.tcl)'

# extraction, timing at every corner and the GDS, by the base's final stage
eco: eco-synth
	@$(MAKE) --no-print-directory final LAYOUT_DIR=$(BASE_LAYOUT)
	@$(MAKE) --no-print-directory final $(ECO_ENV)

# The masks that the change costs: the per-layer XOR of the ECO's GDS with
# the base's. M1, the vias above M7, M8 and M9 must not differ.
ECO_MASK_LAYERS := M1=19/0 M2=20/0 M3=30/0 M4=40/0 M5=50/0 M6=60/0 M7=70/0 M8=80/0 M9=90/0 \
  V0=18/0 V1=21/0 V2=25/0 V3=35/0 V4=45/0 V5=55/0 V6=65/0 V7=75/0 V8=85/0 V9=95/0
ECO_HELD_LAYERS := M1 V7 V8 V9 M8 M9

eco-masks: eco
	@$(STAMP) $(ECO_BUILD)/masks.stamp --name eco-masks \
	  --inputs $(BASE_LAYOUT)/final.gds $(ECO_LAYOUT)/final.gds scripts/gds_xor.py \
	  --options "$(ECO_MASK_LAYERS) $(ECO_HELD_LAYERS) $(THREADS)" \
	  --outputs $(ECO_LAYOUT)/reports/masks.rpt \
	  --run '$(GDS_PYTHON) scripts/gds_xor.py --before $(BASE_LAYOUT)/final.gds --after $(ECO_LAYOUT)/final.gds \
	    --names $(ECO_MASK_LAYERS) --held $(ECO_HELD_LAYERS) --threads $(THREADS) --report $(ECO_LAYOUT)/reports/masks.rpt'

# The project's checks on the ECO layout, as on the base
eco-four-state: eco-synth
	$(PYTHON) scripts/four_state_sim.py --out $(ECO_BUILD)/dft/four_state_rtl --parameter LANES=$(LANES) --files $(ECO_RTL)
	$(PYTHON) scripts/four_state_sim.py --out $(ECO_BUILD)/dft/four_state_synth --netlist $(ECO_SYNTH_DIR)/$(TOP).v

# the routed ECO netlist against the patched RTL, with the patched
# synthesis's hints
eco-eq: eco
	@$(MAKE) --no-print-directory eq-final EQ_PLACE_NETLIST=$(ECO_LAYOUT)/final.v SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQ_FINAL_RTL="$(ECO_RTL)" EQ_PLACE_DIR=$(ECO_BUILD)/eq_final

eco-checks: eco eco-masks eco-four-state eco-eq
	@$(MAKE) --no-print-directory floorplan-check LAYOUT_DIR=$(BASE_LAYOUT) PLACED_DEF=$(ECO_LAYOUT)/final.def \
	  SPARES_USED="$(ECO_SPARES_USED)"
	@$(MAKE) --no-print-directory scan-shift-final skew views views-check cell-usage-final hold-buffers $(ECO_ENV) \
	  SCAN_SHIFT_FINAL_DIR=$(ECO_BUILD)/dft/shift_final CELL_USAGE_FINAL=$(ECO_BUILD)/cell_usage_final.txt \
	  CELL_USAGE_SPARES="$(ECO_SPARES_USED)"
	@$(MAKE) --no-print-directory idle-power ROUTED=1 $(ECO_ENV) IDLE_POWER_DIR=$(ECO_BUILD)/idle_power \
	  IDLE_POWER_CASES=$(ECO_SRC)/tests/cases

signoff-eco: eco-checks
	signoff run signoff/$(DESIGN)_revision_id.toml -D layout=$(ECO_LAYOUT) $(SIGNOFF_FLAGS)

# A picture of the change: the touched nets over the cells around them
eco-picture: eco
	$(ECO_ENV) LIB_DIR=$(LIB_DIR) QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -exit $(ECO_DIR)/picture.tcl \
	  > $(ECO_LAYOUT)/eco_change.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/eco_change.log; exit 1; }
	grep "^ECO picture" $(ECO_LAYOUT)/eco_change.log
