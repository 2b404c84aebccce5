# qrd_engine flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = qrd_engine
export VERILOG_FILES = $(call design_files,$(QRD_ROOT)/designs/qrd_engine.json)
export SDC_FILE = $(QRD_ROOT)/constraints/qrd_engine.sdc
export QRD_SDC = $(SDC_FILE)

# Synthesis: flat, so that the product rows and their trees share constant bits
export SYNTH_HIERARCHICAL = 0

# Full adder cells in the product trees take 13% off the engine's area. The
# prefix adders stay out of the map with the trees in front of them, and so
# do half adders, which otherwise land in the Booth encoders
# (runs/area_gate.rst, runs/engine_adders.rst).
export ADDER_MAP_FILE = $(PLATFORM_DIR)/cells_adders_hd.v
export QRD_ADDER_KINDS = -fa
export QRD_ADDER_HOLD = *_adder.carry *_adder.propagate

# Floorplan: the width lets four engines fit the top's band within the
# macro rows, and the height comes from the synthesized area
export QRD_UTILIZATION = 0.54
export QRD_ENGINE_WIDTH := $(shell python3 $(QRD_ROOT)/flow/grinnell_qrd/outline.py --engine-width)
-include $(QRD_BUILD)/flow/qrd_engine/outline.mk
export MAX_ROUTING_LAYER = met4
export PDN_TCL = $(QRD_ROOT)/flow/qrd_engine/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(QRD_ROOT)/flow/pins.tcl
export QRD_PIN_SIDES = bottom:south_* top:*
export QRD_CLOCK_PIN = top 0.5
export IO_PLACER_H = met3
export IO_PLACER_V = met2
# Spread the ports: at the flow's two tracks, 47 of the 156 north pins
# crowded the last 47 um of the edge, and global routing overflowed under
# them (runs/route_1_1.rst)
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks -corner_avoidance 10

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export QRD_SCAN_CHAINS = 0 1 2 3
export QRD_SCAN_SHAPE = north
export POST_GLOBAL_PLACE_TCL = $(QRD_ROOT)/flow/qrd_engine/port_cells.tcl

# Clock tree, driven from a buffer at the port, since the port's driver alone
# took 1.85 ns of the 3.70 ns latency at the slow corner
export QRD_CLOCK_PORT_BUFFER = sky130_fd_sc_hd__clkbuf_16

# Routing on met1 to met4. Keep met1 mostly for pin access, since horizontal
# wires there shorted to the cells' pins; met2 and met4 carry the vertical load,
# which overflowed at higher adjustments (runs/engine_route_1.rst).
export QRD_GRT_ADJUST = met1 0.45 met2 0.15 met3 0.15 met4 0.10
export PRE_DETAIL_ROUTE_TCL = $(QRD_ROOT)/flow/qrd_engine/edge_keepout.tcl
export QRD_EDGE_KEEPOUT = 1.5
# Antennas get only jumpers at global route, and diodes in the detailed
# route's rounds. Diodes put in at global route filled the band under the
# north edge: a fresh global route of the result overflowed by 612 with
# 2,267 diodes (30% margin) and by 483 with 1,183 (10%), against none with
# jumpers alone, and the detailed route then stalled there
# (runs/route_1_1.rst).
export QRD_ANTENNA_ARGS = -iterations 5 -ratio_margin 30 -jumper_only -allow_congestion

# Repair keeps a margin on slew and load, for the diodes and wires that
# routing adds after the last repair before the post-route stage
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
