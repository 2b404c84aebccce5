# Engine unit benches in Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD ?= $(ROOT)/build/engine/unit
JOBS ?= 2
VERILATOR ?= verilator

RTL := $(addprefix $(ROOT)/rtl/, \
  qrd_pkg.sv qrd_clock_gate.sv qrd_engine_product.sv qrd_engine_csa_tree.sv qrd_engine_adder.sv \
  qrd_recip.sv qrd_boundary_cell.sv qrd_internal_cell.sv \
  qrd_engine_shadow.sv qrd_engine_slot.sv qrd_engine.sv)
MODELS := $(ROOT)/tests/unit/sky130_fd_sc_hd__sdlclkp_1.sv
VFLAGS := --binary --timing -j $(JOBS) -Wall -Wno-fatal --assert \
  $(ROOT)/tests/unit/lint.vlt -O1

BENCHES := qrd_boundary_cell_tb qrd_internal_cell_tb qrd_engine_tb

.PHONY: all lint $(BENCHES) $(ENGINE_RUNS)

all: lint $(BENCHES)

lint:
	@echo "lint: qrd_engine"
	$(VERILATOR) --lint-only -Wall --top-module qrd_engine $(ROOT)/tests/unit/lint.vlt $(RTL) $(MODELS)

qrd_boundary_cell_tb qrd_internal_cell_tb:
	@echo "build: $@"
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module $@ --Mdir $(BUILD)/$@ -o $@ $(RTL) $(MODELS) $(ROOT)/tests/unit/$@.sv > $(BUILD)/$@.build.log 2>&1 || (tail -30 $(BUILD)/$@.build.log; exit 1)
	@echo "run: $@"
	cd $(ROOT) && timeout 600 $(BUILD)/$@/$@

# The engine bench runs once per slot count, with a package copy for each
SLOT_COUNTS := 4 3 5 6
ENGINE_RUNS := $(addprefix engine_slots_,$(SLOT_COUNTS))

qrd_engine_tb: $(ENGINE_RUNS)

$(ENGINE_RUNS): engine_slots_%:
	@echo "build: qrd_engine_tb with $* contexts in flight"
	@mkdir -p $(BUILD)/slots_$*
	sed 's/CONTEXTS_IN_FLIGHT = [0-9]*;/CONTEXTS_IN_FLIGHT = $*;/' $(ROOT)/rtl/qrd_pkg.sv > $(BUILD)/slots_$*/qrd_pkg.sv
	grep -q 'CONTEXTS_IN_FLIGHT = $*;' $(BUILD)/slots_$*/qrd_pkg.sv
	$(VERILATOR) $(VFLAGS) --top-module qrd_engine_tb --Mdir $(BUILD)/slots_$*/obj -o qrd_engine_tb \
	  $(BUILD)/slots_$*/qrd_pkg.sv $(filter-out %/qrd_pkg.sv,$(RTL)) $(MODELS) $(ROOT)/tests/unit/qrd_engine_tb.sv \
	  > $(BUILD)/slots_$*/build.log 2>&1 || (tail -30 $(BUILD)/slots_$*/build.log; exit 1)
	@echo "run: qrd_engine_tb, no stolen slots"
	cd $(ROOT) && timeout 1200 $(BUILD)/slots_$*/obj/qrd_engine_tb +seed=$*1 +steal=0 +trace=$(BUILD)/slots_$*/steal0.trace
	python3 $(ROOT)/tests/unit/check_engine_trace.py $(BUILD)/slots_$*/steal0.trace
	@echo "run: qrd_engine_tb, 10% of slots stolen"
	cd $(ROOT) && timeout 1200 $(BUILD)/slots_$*/obj/qrd_engine_tb +seed=$*2 +steal=10 +trace=$(BUILD)/slots_$*/steal10.trace
	python3 $(ROOT)/tests/unit/check_engine_trace.py $(BUILD)/slots_$*/steal10.trace
