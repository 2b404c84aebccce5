# Ingest and scheduler bench and synthesis

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/top_units
THREADS ?= 2
SEEDS ?= 1 2 3 4
ITEMS ?= 3000

RTL := $(ROOT)/rtl/qrd_pkg.sv \
       $(ROOT)/rtl/qrd_reset_sync.sv \
       $(ROOT)/rtl/qrd_sram_512x32.sv \
       $(ROOT)/rtl/qrd_ingest.sv \
       $(ROOT)/rtl/qrd_scheduler_arbiter.sv \
       $(ROOT)/rtl/qrd_scheduler.sv
SRAM_MODEL := $(ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH := $(ROOT)/tests/unit/qrd_top_units_tb.sv
LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

FAULTS := drop frame_close swap_drained tready_reset tready_close job_order \
          dispatch_data dispatch_k dispatch_beats credit busy solve buffer_ports \
          ingest_rate dispatch_rate timeout coverage

SIM := $(BUILD)/sim/Vqrd_top_units_tb

.PHONY: all sim synth faults lint build
.DELETE_ON_ERROR:
.SECONDARY: $(BUILD)/qrd_ingest.synth.v $(BUILD)/qrd_scheduler.synth.v

all: lint sim synth

build: $(SIM)

lint: $(RTL)
	@echo "lint: qrd_ingest and qrd_scheduler"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(ROOT)/rtl/qrd_pkg.sv $(ROOT)/rtl/qrd_ingest.sv \
	  --top-module qrd_ingest -Wno-UNUSEDSIGNAL
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(ROOT)/rtl/qrd_pkg.sv $(ROOT)/rtl/qrd_scheduler_arbiter.sv \
	  $(ROOT)/rtl/qrd_scheduler.sv --top-module qrd_scheduler

$(SIM): $(RTL) $(SRAM_MODEL) $(BENCH)
	@echo "build: $@"
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module qrd_top_units_tb --Mdir $(BUILD)/sim \
	  $(RTL) $(SRAM_MODEL) $(BENCH) > $(BUILD)/sim/build.log 2>&1 \
	  || { tail -n 40 $(BUILD)/sim/build.log; exit 1; }

# A run passes only on exit code 0 and its own closing line with no failure
sim: $(SIM)
	@for seed in $(SEEDS); do \
	  log=$(BUILD)/seed$$seed.log; \
	  echo "run: seed $$seed, $(ITEMS) items"; \
	  timeout 1200 $(SIM) +verilator+seed+$$seed +items=$(ITEMS) > $$log 2>&1; status=$$?; \
	  grep -E '^\[|^check|passed, ' $$log; \
	  if [ $$status -ne 0 ]; then echo "seed $$seed: exit code $$status"; exit 1; fi; \
	  grep -qE '^top_units: 17 passed, 0 failed$$' $$log || { echo "seed $$seed: no passing summary"; exit 1; }; \
	done
	@echo "sim: every seed passed"

# Each fault must make its own check fail
faults: $(SIM)
	@for name in $(FAULTS); do \
	  log=$(BUILD)/fault_$$name.log; \
	  timeout 1200 $(SIM) +verilator+seed+1 +items=600 +fault=$$name > $$log 2>&1; status=$$?; \
	  line=$$(grep -E "^check $$name: " $$log); \
	  if [ $$status -eq 0 ] || ! echo "$$line" | grep -qE ' [1-9][0-9]* failures'; then \
	    echo "fault $$name: not detected (exit $$status) $$line"; exit 1; \
	  fi; \
	  echo "fault $$name: detected, $$line"; \
	done
	@echo "faults: every check failed on its fault"

synth: $(BUILD)/qrd_ingest.sta.log $(BUILD)/qrd_scheduler.sta.log

$(BUILD)/%.synth.v: $(RTL) $(ROOT)/tests/unit/top_units_synth.tcl
	@echo "synth: $*"
	@mkdir -p $(BUILD)
	test -f $(LIBERTY)
	UNIT=$* BUILD=$(BUILD) ROOT=$(ROOT) LIBERTY=$(LIBERTY) \
	  yosys -q -c $(ROOT)/tests/unit/top_units_synth.tcl -l $(BUILD)/$*.synth.log
	@grep -E ' cells$$|Chip area|sequential' $(BUILD)/$*.stat.txt

$(BUILD)/%.sta.log: $(BUILD)/%.synth.v $(ROOT)/tests/unit/top_units_sta.tcl
	@echo "sta: $*"
	UNIT=$* BUILD=$(BUILD) LIBERTY=$(LIBERTY) \
	  timeout 600 sta -no_init -exit $(ROOT)/tests/unit/top_units_sta.tcl > $@.tmp 2>&1 \
	  || { cat $@.tmp; exit 1; }
	grep -q '^worst slack' $@.tmp || { cat $@.tmp; exit 1; }
	! grep -qE '^(Error|Warning)' $@.tmp || { grep -E '^(Error|Warning)' $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E '^(worst|stream|paths over)' $@
