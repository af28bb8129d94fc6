# Commands of the synthesis and equivalence tools (gatesyn, eqcheck)

SYNTH_TOOL ?= gatesyn
EQ_TOOL ?= eqcheck

# synthesis
# The log must hold no error, and at the block's top no constraint that
# failed (SDC-002). A unit alone is synthesized with the block's SDC, which
# names ports that the unit lacks.
SYNTH_STRICT ?= $(if $(filter $(TOP),$(SYNTH_TOP)),1,0)

SYNTH_RUN = mkdir -p $(SYNTH_DIR) && \
  { SYNTH_TOP=$(SYNTH_TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_FILES="$(SYNTH_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
    $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
    || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synthesis failed, see $(SYNTH_DIR)/synth.log"; exit 1; }; } && \
  { ! grep -n "^ERROR" $(SYNTH_DIR)/synth.log || exit 1; } && \
  { [ $(SYNTH_STRICT) = 0 ] || ! grep -n "SDC-002" $(SYNTH_DIR)/synth.log || \
    { echo "constraints failed in synthesis, see $(SYNTH_DIR)/synth.log"; exit 1; }; } && \
  grep -E "FLOW-04[012]" $(SYNTH_DIR)/synth.log && \
  $(PYTHON) scripts/check_cells.py $(SYNTH_DIR)/$(SYNTH_TOP).v --liberty $(SYNTH_LIBS) \
    --lef $(CELL_LEFS) --macro-liberty $(MACRO_LIBS) --removed $(LIB_DIR)/removed.txt && \
  $(PYTHON) scripts/count_cells.py $(SYNTH_DIR)/$(SYNTH_TOP).v --liberty $(SYNTH_LIBS) \
    --macro-liberty $(MACRO_LIBS) --title "($(SYNTH_PARAMETERS))" -o $(SYNTH_DIR)/cells.txt

# equivalence
# With two clocks the control rule is off, so glitches and crossings are left
# to sign-off. Scan is held off and the scan outputs, tied low until the
# chains are stitched, are taken off both designs.
EQ_WALL ?= 3600

EQ_RUN = $(PYTHON) tools/eq.py --top $(SYNTH_TOP) --netlist $(SYNTH_DIR)/$(SYNTH_TOP).v \
  --hints $(SYNTH_DIR)/hints --dir $(EQ_DIR) --lib $(SYNTH_LIBS) --macro-lib $(MACRO_LIBS) \
  $(if $(SYNTH_PARAMETERS),--parameter $(SYNTH_PARAMETERS)) \
  --clock $(EQ_CLOCKS) $(if $(EQ_CONSTANTS),--constant $(EQ_CONSTANTS)) \
  $(if $(EQ_REMOVE),--remove-output $(EQ_REMOVE)) \
  --wall $(EQ_WALL) --threads $(THREADS) $(SYNTH_FILES)

# equivalence of the placed netlist
# Placement's repair may take any Vt, so the job reads the slow libraries of
# all three. The synthesis hints still guide the search: without them the
# proof ended with no answer after 15 minutes. Tap cells have no logic and
# are the only cells that the checker may drop.
EQ_PLACE_LIBS = $(foreach vt,$(VTS),$(foreach family,$(FAMILIES),$(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS.lib))
EQ_PLACE_PHYSICAL ?= TAPCELL_*
EQ_PLACE_WALL ?= 900

EQ_PLACE_RUN = $(PYTHON) tools/eq.py --top $(TOP) --netlist $(EQ_PLACE_NETLIST) \
  --hints $(SYNTH_DIR)/hints --dir $(EQ_PLACE_DIR) --lib $(EQ_PLACE_LIBS) --macro-lib $(MACRO_LIBS) \
  --parameter LANES=$(LANES) --clock $(EQ_CLOCKS) \
  $(if $(EQ_CONSTANTS),--constant $(EQ_CONSTANTS)) $(if $(EQ_REMOVE),--remove-output $(EQ_REMOVE)) \
  --physical-cell '\''$(EQ_PLACE_PHYSICAL)'\'' --wall $(EQ_PLACE_WALL) --threads $(THREADS) $(RTL_FILES)

# equivalence of a routed netlist with its RTL, as of the placed one; fill
# and decaps carry no logic either. EQ_FINAL_RTL names a patched copy.
EQ_FINAL_PHYSICAL ?= TAPCELL_* FILLER* DECAP*
EQ_FINAL_RTL ?= $(RTL_FILES)
EQ_FINAL_WALL ?= 1800

EQ_FINAL_RUN = $(PYTHON) tools/eq.py --top $(TOP) --netlist $(EQ_PLACE_NETLIST) \
  --hints $(SYNTH_DIR)/hints --dir $(EQ_PLACE_DIR) --lib $(EQ_PLACE_LIBS) --macro-lib $(MACRO_LIBS) \
  --parameter LANES=$(LANES) --clock $(EQ_CLOCKS) \
  $(if $(EQ_CONSTANTS),--constant $(EQ_CONSTANTS)) $(if $(EQ_REMOVE),--remove-output $(EQ_REMOVE)) \
  --physical-cell $(foreach cell,$(EQ_FINAL_PHYSICAL),'\''$(cell)'\'') --wall $(EQ_FINAL_WALL) --threads $(THREADS) \
  $(EQ_FINAL_RTL)

.PHONY: eq-final

eq-final: libs
	@$(STAMP) $(EQ_PLACE_DIR).stamp --name eq-final \
	  --inputs $(EQ_PLACE_NETLIST) $(SYNTH_DIR)/hints/hints.lec $(EQ_FINAL_RTL) $(EQ_PLACE_LIBS) $(MACRO_LIBS) \
	    tools/eq.py tools/eq_job.yaml tools/tools.mk \
	  --options "$(TOP) $(LANES) $(EQ_CLOCKS) $(EQ_CONSTANTS) $(EQ_REMOVE) $(EQ_FINAL_PHYSICAL) $(EQ_PLACE_DIR)" \
	  --run '$(EQ_FINAL_RUN)'

# equivalence of a mutant with the unmutated RTL
# MUTANT_RTL is a copy of rtl/ with one change, outside the repository. The
# copy is synthesized as the block is, and its netlist is proved against
# rtl/ from the reset, because a clock gate held open changes state that only
# an unreachable power-up can show. The reset is held for 16 ticks, one more
# than eqcheck needs to set every register with a reset. The macros are read
# from their simulation models, since a clock gate held open before a macro
# changes its clock pin, where a box would be compared.
MUTANT_RTL ?=
MUTANT_DIR ?= $(OUT)/mutants/$(notdir $(MUTANT_RTL))
MUTANT_FILES = $(addprefix $(MUTANT_RTL)/,$(patsubst rtl/%,%,$(RTL_FILES)))
EQ_RESETS ?= rst_n=0 rst_axi_n=0
EQ_RESET_CYCLES ?= 16
EQ_MUTANT_WALL ?= 1800
EQ_MUTANT_MODELS ?= rtl/models/fakeregfile_64x64.v rtl/models/fakeram7_128x64.v
EQ_MUTANT_UNSET ?=

.PHONY: eq-mutant

eq-mutant: libs
	@[ -n "$(MUTANT_RTL)" ] || { echo "MUTANT_RTL names no folder"; exit 1; }
	@$(MAKE) --no-print-directory synth SYNTH_FILES="$(MUTANT_FILES)" SYNTH_DIR=$(MUTANT_DIR)/synth
	$(PYTHON) tools/eq.py --top $(TOP) --netlist $(MUTANT_DIR)/synth/$(TOP).v \
	  --hints $(MUTANT_DIR)/synth/hints --dir $(MUTANT_DIR)/eq --lib $(SYNTH_LIBS) --macro-lib $(MACRO_LIBS) \
	  --parameter LANES=$(LANES) --clock $(EQ_CLOCKS) \
	  $(if $(EQ_CONSTANTS),--constant $(EQ_CONSTANTS)) $(if $(EQ_REMOVE),--remove-output $(EQ_REMOVE)) \
	  --mode reset --reset $(EQ_RESETS) --reset-cycles $(EQ_RESET_CYCLES) \
	  $(if $(EQ_MUTANT_MODELS),--macro-model $(EQ_MUTANT_MODELS)) \
	  $(if $(EQ_MUTANT_UNSET),--unset-registers $(EQ_MUTANT_UNSET)) \
	  --wall $(EQ_MUTANT_WALL) --threads $(THREADS) $(RTL_FILES)
