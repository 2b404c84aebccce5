# qrd_engine partition

include = "signoff/qrd_engine.limits.toml"
patience = 2
design = "designs/qrd_engine.json"

[files]
synth = "build/flow/qrd_engine/results/1_2_yosys.v"
odb = "build/flow/qrd_engine/results/6_final.odb"
gds = "build/flow/qrd_engine/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrd_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_engine.sdc"]

# The top's bench instantiates the SRAMs around the engine
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Partition budget: the top keeps 60% of the period on each side
[[timing.port]]
name = "*"
input_ns = [0.0, 7.27]
output_ns = [0.0, 7.27]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement; the RTL ties scan_out low"
