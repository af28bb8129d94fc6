# Lane rates: the top-level bench on the workload with 0 to 4 lights, on two and three lanes

BUILD ?= build
PYTHON ?= python3
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

RATES_DIR ?= $(BUILD)/rates
RATES_SPEC ?= doc/geometry_engine.rst
RATES_TABLE ?= $(RATES_DIR)/rates.rst
RATES_LIGHTS := 0 1 2 3 4
RATES_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# design.json defines nothing, design_lanes3.json GE_LANES as 3
RATES_DEFINES_2 :=
RATES_DEFINES_3 := -DGE_LANES=3

RATES_LOGS := $(foreach lanes,2 3,$(foreach lights,$(RATES_LIGHTS),$(RATES_DIR)/lanes$(lanes)/lights$(lights).log))

.PHONY: rates rates-check rates-cases

rates-cases:
	$(PYTHON) model/gen_cases.py --rates $(RATES_DIR)/cases

# The bench is built again when the content of the RTL or the bench changes
RATES_SOURCES := tb/bench.f tb/geometry_engine_tb.sv $(wildcard rtl/*.sv rtl/models/*.v)
STAMP ?= $(PYTHON) scripts/stamp.py

RATES_SIM = @$(STAMP) $(RATES_DIR)/lanes$(1)/sim.stamp --name rates-sim-$(1) \
  --inputs $(RATES_SOURCES) --options "$(RATES_DEFINES_$(1)) $(THREADS)" \
  --outputs $(RATES_DIR)/lanes$(1)/sim \
  --run 'mkdir -p $(RATES_DIR)/lanes$(1) && FLOW_HOME=$(FLOW_HOME) verilator --binary --timing --assert -Wno-fatal -j $(THREADS) \
    --top-module geometry_engine_tb $(RATES_DEFINES_$(1)) -f tb/bench.f \
    -Mdir $(RATES_DIR)/lanes$(1)/obj -o ../sim > $(RATES_DIR)/lanes$(1)/build.log 2>&1'

.PHONY: rates-sim-2 rates-sim-3

rates-sim-2:
	$(call RATES_SIM,2)

rates-sim-3:
	$(call RATES_SIM,3)

# The bench prints its rate only for a case named workload, so each light count
# keeps its workload files in a folder of its own, passed with +cases.
RATES_RUN = $(RATES_DIR)/lanes$(1)/sim +test=workload +cases=$(RATES_DIR)/cases/lights$* +period_ns=$(RATES_PERIOD_NS) > $@ 2>&1

$(RATES_DIR)/lanes2/lights%.log: rates-sim-2 rates-cases
	$(call RATES_RUN,2)

$(RATES_DIR)/lanes3/lights%.log: rates-sim-3 rates-cases
	$(call RATES_RUN,3)

rates: $(RATES_LOGS)
	$(PYTHON) tests/lane_rates.py --spec $(RATES_SPEC) --logs $(RATES_DIR) --out $(RATES_TABLE)

rates-check: $(RATES_LOGS)
	$(PYTHON) tests/lane_rates.py --spec $(RATES_SPEC) --logs $(RATES_DIR) --out $(RATES_TABLE) --check
