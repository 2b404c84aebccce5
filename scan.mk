# Scan shift simulation

PYTHON ?= python3
SCAN_ENGINE ?= build/flow/qrd_engine/results/6_final.v
SCAN_TOP ?= build/flow/grinnell_qrd/results/6_final.v
SCAN_LEVELS ?= engine,top
SCAN_SIMULATOR ?= verilator

.PHONY: scan

# Shift patterns through every chain of both levels. Either netlist can be a
# Verilog netlist or an OpenROAD database.
scan:
	$(PYTHON) scripts/scan_shift.py --engine $(SCAN_ENGINE) --top $(SCAN_TOP) --levels $(SCAN_LEVELS) --simulator $(SCAN_SIMULATOR)
