# qrd_engine partition: limits from the specification

kind = "block"
kit = "sky130hd"
cells = 34000                     # twice the partition's own estimate of 17,000

[limits]
ir_drop_pct = 1.0                 # partition's share of the 3% rail budget

[routing]
top_layer = "met4"
top_supply_layer = "met4"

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

# outline fixed at RTL freeze: 585.12 x 1017.28 um, sized for 54% at the floorplan
[[goal]]
figure = "die_area_um2"
max = 595231.0
