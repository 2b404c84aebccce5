# grinnell_qrd top level

include = ["signoff/grinnell_qrd.limits.toml", "signoff/grinnell_qrd.power.toml"]
patience = 3
design = "designs/grinnell_qrd.json"

[files]
synth = "build/flow/grinnell_qrd/results/1_2_yosys.v"
odb = "build/flow/grinnell_qrd/results/6_final.odb"
gds = "build/flow/grinnell_qrd/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grinnell_qrd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grinnell_qrd.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "qrd_engine"
lef = "build/flow/qrd_engine/abstract/qrd_engine.lef"
gds = "build/flow/qrd_engine/results/6_final.gds"
lib = { slow = "build/flow/qrd_engine/abstract/qrd_engine_slow.lib", typical = "build/flow/qrd_engine/abstract/qrd_engine_typ.lib", fast = "build/flow/qrd_engine/abstract/qrd_engine_fast.lib" }

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM's Liberty limits these inputs to 0.04 ns, which no cell meets; they are held to the SDC's max_transition"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement; the RTL ties the top's scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer u_reset_sync"


[[allow]]
what = "unread_input"
names = ["s_axis_snap_tdata[24]", "s_axis_snap_tdata[25]", "s_axis_snap_tdata[26]", "s_axis_snap_tdata[27]",
         "s_axis_snap_tdata[28]", "s_axis_snap_tdata[29]", "s_axis_snap_tdata[30]", "s_axis_snap_tdata[31]"]
reason = "bits 31:24 of a snapshot payload beat are ignored, as the interface defines the beat"
