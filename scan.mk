# Scan shift simulation

PYTHON ?= python3
SCAN_ENGINE ?= build/flow/qrd_engine/results/6_final.v
SCAN_TOP ?= build/flow/grinnell_qrd/results/6_final.v
SCAN_LEVELS ?= engine,top
SCAN_SIMULATOR ?= verilator
RESET_SIMULATOR ?= icarus

.PHONY: scan

# Shift patterns through every chain of both levels, then reset both levels
# under test_mode. Either netlist can be a Verilog netlist or an OpenROAD
# database. Both runs go ahead, and the target fails if either failed.
scan:
	@status=0; \
	$(PYTHON) scripts/scan_shift.py --engine $(SCAN_ENGINE) --top $(SCAN_TOP) --levels $(SCAN_LEVELS) --simulator $(SCAN_SIMULATOR) || status=1; \
	$(PYTHON) scripts/reset_bypass.py --engine $(SCAN_ENGINE) --top $(SCAN_TOP) --levels $(SCAN_LEVELS) --simulator $(RESET_SIMULATOR) || status=1; \
	exit $$status
