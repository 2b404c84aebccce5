# grinnell_qrd top level: limits from the specification

kind = "block"
kit = "sky130hd"
cells = 28000                     # twice the top level's own estimate of 14,000

[limits]
ir_drop_pct = 2.0                 # top level's share of the 3% rail budget

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# functional clock, 82.5 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 12.12
uncertainty_ns = [0.05, 0.36]

# scan shift clock, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# snapshot ingest, west edge, from the fronthaul block
[[timing.port]]
name = ["s_axis_snap_*"]
modes = ["func"]
input_ns = [0.0, 5.45]
output_ns = [0.0, 5.45]

# weight output, east edge, to the combiner
[[timing.port]]
name = ["m_axis_wgt_*"]
modes = ["func"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]

# scan data in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port, every mode
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_update"
max = 48.0

# outline fixed at RTL freeze: 2852.0 x 2458.34 um
[[goal]]
figure = "die_area_um2"
max = 7011186.0
