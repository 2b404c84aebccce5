# qrd_engine flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = qrd_engine
export VERILOG_FILES = $(call design_files,$(QRD_ROOT)/designs/qrd_engine.json)
export SDC_FILE = $(QRD_ROOT)/constraints/qrd_engine.sdc
export QRD_SDC = $(SDC_FILE)

# Synthesis: flat, so that the product rows and their trees share constant bits
export SYNTH_HIERARCHICAL = 0

# Floorplan: the outline comes from the synthesized area
export QRD_UTILIZATION = 0.54
-include $(QRD_BUILD)/flow/qrd_engine/outline.mk
export MAX_ROUTING_LAYER = met4
export PDN_TCL = $(QRD_ROOT)/flow/qrd_engine/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(QRD_ROOT)/flow/pins.tcl
export QRD_PIN_SIDES = bottom:south_* top:*
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export QRD_SCAN_CHAINS = 0 1 2 3
export QRD_SCAN_SHAPE = north

# Routing on met1 to met4. Keep met1 mostly for pin access, since horizontal
# wires there shorted to the cells' pins; met2 and met4 carry the vertical load,
# which overflowed at higher adjustments (runs/engine_route_1.rst).
export QRD_GRT_ADJUST = met1 0.45 met2 0.15 met3 0.15 met4 0.10
