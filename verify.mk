# Verification checks outside the sign-off tool

PYTHON ?= python3

.PHONY: fourstate latency

# Four-state outputs from reset, Icarus on the elaborated RTL
fourstate:
	scripts/fourstate.sh

# Bank read latency of every engine, bank and the readout
latency:
	$(PYTHON) scripts/bank_latency.py --jobs 4
