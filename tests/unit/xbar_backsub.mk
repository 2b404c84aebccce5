# Crossbar and back-substitution unit checks

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/xbar
THREADS ?= 2
SIM_TIMEOUT ?= 600
SYNTH_TIMEOUT ?= 1800

# Full-adder extraction, the platform's default that the project's flow turns
# off, breaks the Kogge-Stone carry tree of long adders into rippling cells.
# Set EXTRACT_FA=1 to see that netlist.
EXTRACT_FA ?= 0
ifeq ($(EXTRACT_FA),1)
ADDER_STEPS := extract_fa; techmap -map $(FLOW_HOME)/platforms/sky130hd/cells_adders_hd.v; techmap; opt -fast -purge;
else
ADDER_STEPS :=
endif

# abc_area is the flow's script (ABC_AREA = 1), abc_speed the alternative
ABC_SCRIPT ?= abc_area

RTL := $(ROOT)/rtl
UNIT := $(ROOT)/tests/unit
SRAM_MODEL := $(ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
GATE_MODEL := $(UNIT)/sky130_fd_sc_hd__sdlclkp_1.sv
LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

XBAR_RTL := $(RTL)/qrd_pkg.sv $(RTL)/qrd_sram_512x32.sv $(RTL)/qrd_xbar.sv
BACKSUB_RTL := $(RTL)/qrd_pkg.sv $(RTL)/qrd_sram_512x32.sv $(RTL)/qrd_clock_gate.sv $(RTL)/qrd_reset_sync.sv \
	$(RTL)/qrd_xbar.sv $(RTL)/qrd_backsub_sequence.sv $(RTL)/qrd_backsub_compress.sv \
	$(RTL)/qrd_backsub_tree.sv $(RTL)/qrd_backsub_sum.sv $(RTL)/qrd_backsub.sv
SYNTH_RTL := $(RTL)/qrd_pkg.sv $(RTL)/qrd_clock_gate.sv $(RTL)/qrd_xbar.sv $(RTL)/qrd_backsub_sequence.sv \
	$(RTL)/qrd_backsub_compress.sv $(RTL)/qrd_backsub_tree.sv $(RTL)/qrd_backsub_sum.sv $(RTL)/qrd_backsub.sv

VERILATOR_SIM := verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps
VERILATOR_LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM

.PHONY: all lint top xbar backsub synth clean

all: lint xbar backsub

$(BUILD):
	mkdir -p $@

# Lint the units on their own
lint: | $(BUILD)
	@echo "xbar_backsub: lint qrd_xbar"
	$(VERILATOR_LINT) --top-module qrd_xbar $(RTL)/qrd_pkg.sv $(RTL)/qrd_xbar.sv
	@echo "xbar_backsub: lint qrd_backsub"
	$(VERILATOR_LINT) --top-module qrd_backsub $(BACKSUB_RTL) $(GATE_MODEL)

# Elaborate the whole top level. Unused bits are left to the units' owners, and
# scan_in[19:16] stays unused until the flow stitches the top's chains.
top: | $(BUILD)
	@echo "xbar_backsub: lint grinnell_qrd"
	$(VERILATOR_LINT) -Wno-UNUSEDSIGNAL --timescale 1ns/1ps --top-module grinnell_qrd $(RTL)/qrd_pkg.sv \
		$(filter-out $(RTL)/qrd_pkg.sv,$(wildcard $(RTL)/*.sv)) $(GATE_MODEL) $(SRAM_MODEL) -Wno-BLKSEQ
	@echo "xbar_backsub: elaborate grinnell_qrd with read_slang"
	timeout $(SYNTH_TIMEOUT) yosys -q -l $(BUILD)/top_elaborate.log -p " \
	  read_liberty -lib $(LIBERTY); \
	  read_verilog -lib $(SRAM_MODEL); \
	  read_slang $(RTL)/qrd_pkg.sv $(filter-out $(RTL)/qrd_pkg.sv,$(wildcard $(RTL)/*.sv)) --top grinnell_qrd; \
	  hierarchy -check -top grinnell_qrd"
	@grep -q "Build succeeded: 0 errors" $(BUILD)/top_elaborate.log || (echo "xbar_backsub: read_slang failed"; exit 1)

# Crossbar bench
xbar: | $(BUILD)
	@echo "xbar_backsub: build qrd_xbar_tb"
	$(VERILATOR_SIM) --top-module qrd_xbar_tb -Mdir $(BUILD)/xbar_obj $(XBAR_RTL) $(SRAM_MODEL) $(UNIT)/qrd_xbar_tb.sv
	@echo "xbar_backsub: run qrd_xbar_tb"
	timeout $(SIM_TIMEOUT) $(BUILD)/xbar_obj/Vqrd_xbar_tb > $(BUILD)/xbar.log 2>&1 || (cat $(BUILD)/xbar.log; exit 1)
	@cat $(BUILD)/xbar.log
	@grep -q "^qrd_xbar_tb: PASS" $(BUILD)/xbar.log || (echo "xbar_backsub: qrd_xbar_tb gave no PASS line"; exit 1)

# Back-substitution bench against the reference model
backsub: | $(BUILD)
	@echo "xbar_backsub: generate solve cases"
	python3 $(UNIT)/gen_backsub_cases.py --out $(BUILD)/backsub_cases.hex
	@echo "xbar_backsub: build qrd_backsub_tb"
	$(VERILATOR_SIM) --top-module qrd_backsub_tb -Mdir $(BUILD)/backsub_obj $(BACKSUB_RTL) $(SRAM_MODEL) $(GATE_MODEL) \
		$(UNIT)/qrd_backsub_tb.sv
	@echo "xbar_backsub: run qrd_backsub_tb"
	timeout $(SIM_TIMEOUT) $(BUILD)/backsub_obj/Vqrd_backsub_tb +cases=$(BUILD)/backsub_cases.hex > $(BUILD)/backsub.log 2>&1 \
		|| (cat $(BUILD)/backsub.log; exit 1)
	@cat $(BUILD)/backsub.log
	@grep -q "^qrd_backsub_tb: PASS" $(BUILD)/backsub.log || (echo "xbar_backsub: qrd_backsub_tb gave no PASS line"; exit 1)

# Quick synthesis at ss_100C_1v60 with the flow's carry map and ABC script, then
# timing without wires. It reports, it does not judge.
synth: | $(BUILD)
	test -f $(LIBERTY)
	printf 'set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 0.00534\n' > $(BUILD)/abc.constr
	for top in qrd_xbar qrd_backsub; do \
	  echo "xbar_backsub: synthesize $$top"; \
	  timeout $(SYNTH_TIMEOUT) yosys -q -l $(BUILD)/synth_$$top.log -p " \
	    read_liberty -lib $(LIBERTY); \
	    read_slang $(SYNTH_RTL) --top $$top; \
	    hierarchy -check -top $$top; \
	    synth -flatten -top $$top -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v; \
	    opt -purge; \
	    $(ADDER_STEPS) \
	    dfflibmap -liberty $(LIBERTY) -dont_use *lpflow* -dont_use *probe*; \
	    opt; \
	    setundef -zero; \
	    abc -script $(FLOW_HOME)/scripts/$(ABC_SCRIPT).script -constr $(BUILD)/abc.constr -liberty $(LIBERTY) \
	      -dont_use *lpflow* -dont_use *probe*; \
	    splitnets; \
	    opt_clean -purge; \
	    hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO; \
	    tee -o $(BUILD)/stat_$$top.txt stat -liberty $(LIBERTY); \
	    write_verilog -noattr $(BUILD)/$${top}_netlist.v" || exit 1; \
	  echo "xbar_backsub: time $$top at 12.12 ns without wires"; \
	  printf '%s\n' \
	    "read_liberty $(LIBERTY)" \
	    "read_verilog $(BUILD)/$${top}_netlist.v" \
	    "link_design $$top" \
	    "create_clock -name clk -period 12.12 [get_ports clk]" \
	    "set_clock_uncertainty 0.36 [get_clocks clk]" \
	    "set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]" \
	    "set_output_delay 0 -clock clk [all_outputs]" \
	    "set_load 0.02 [all_outputs]" \
	    "report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end" \
	    "report_checks -path_delay max" \
	    "report_wns" \
	    "report_tns" > $(BUILD)/sta_$$top.tcl; \
	  timeout $(SYNTH_TIMEOUT) sta -no_init -exit $(BUILD)/sta_$$top.tcl > $(BUILD)/sta_$$top.log 2>&1 || exit 1; \
	  grep -q "^wns" $(BUILD)/sta_$$top.log || (echo "xbar_backsub: no timing report for $$top"; exit 1); \
	  grep -q "group clk" $(BUILD)/sta_$$top.log || (echo "xbar_backsub: no endpoint list for $$top"; exit 1); \
	  grep "Chip area" $(BUILD)/stat_$$top.txt; \
	  grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(BUILD)/stat_$$top.txt; \
	  grep -E "^(wns|tns)" $(BUILD)/sta_$$top.log; \
	  echo "xbar_backsub: $$top worst arrival and endpoints over 8 ns:"; \
	  awk '/group clk/{p=1} /^Startpoint/{p=0} p && NF>=5 {print $$(NF-2)}' $(BUILD)/sta_$$top.log | sort -nr | head -1; \
	  awk '/group clk/{p=1} /^Startpoint/{p=0} p && NF>=5 && $$(NF-2)+0>8.0' $(BUILD)/sta_$$top.log | wc -l; \
	done

clean:
	rm -rf $(BUILD)/xbar_obj $(BUILD)/backsub_obj
