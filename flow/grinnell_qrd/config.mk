# grinnell_qrd flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = grinnell_qrd
export VERILOG_FILES = $(call design_files,$(QRD_ROOT)/designs/grinnell_qrd.json)
export SDC_FILE = $(QRD_ROOT)/constraints/grinnell_qrd.sdc
export QRD_SDC = $(SDC_FILE)

# Macros: the SRAM's run-time views and the engine's abstract
ENGINE_VIEWS = $(QRD_BUILD)/flow/qrd_engine/abstract
SRAM_LIB = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export SYNTH_BLACKBOXES = qrd_engine

# Map the arbiters in a run of their own. In the flat top, ABC relaxed every
# path towards the design's longest one and turned the 40-way search into a
# ripple of 40 gates (runs/top_place_2.rst).
export SYNTH_KEEP_MODULES = qrd_scheduler_arbiter$$grinnell_qrd.u_scheduler.u_dispatch_arbiter \
  qrd_scheduler_arbiter$$grinnell_qrd.u_scheduler.u_solve_arbiter

# Keep every module: the size threshold needs an area for each module, and
# the engine has none while it is a black box.
export SYNTH_MINIMUM_KEEP_SIZE =
export SYNTH_CANONICALIZE_TCL = $(QRD_ROOT)/flow/grinnell_qrd/synth_blackbox.tcl
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(wildcard $(ENGINE_VIEWS)/qrd_engine.lef)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB) $(wildcard $(ENGINE_VIEWS)/qrd_engine_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB) $(wildcard $(ENGINE_VIEWS)/qrd_engine_fast.lib)
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB) $(wildcard $(ENGINE_VIEWS)/qrd_engine_typ.lib)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
  $(QRD_BUILD)/flow/qrd_engine/results/6_final.gds

# Floorplan from flow/grinnell_qrd/outline.py
-include $(QRD_BUILD)/flow/grinnell_qrd/outline.mk
export MACRO_PLACEMENT_TCL = $(QRD_ROOT)/flow/grinnell_qrd/macros.tcl
export PDN_TCL = $(QRD_ROOT)/flow/grinnell_qrd/pdn.tcl
# Hold the crossbar's readout register in the north band, and the SRAMs'
# read capture registers beside their read ports, during global placement
# (flow/grinnell_qrd/seeds.tcl), once the taps and the grid are in
export POST_PDN_TCL = $(QRD_ROOT)/flow/grinnell_qrd/seeds.tcl
export QRD_SEEDS = u_xbar.readout_data\[*=north-east read-capture
export PRE_IO_PLACEMENT_TCL = $(QRD_ROOT)/flow/pins.tcl
export QRD_PIN_SIDES = right:m_axis_wgt_* right:scan_out* left:*
# Cells stay this far (um) from the mouths of the channels between engines
export QRD_CHANNEL_MOUTH = 30
export QRD_MACRO_ORIENT = u_sb0:MX u_bank0:MX u_bank1:MX u_sb1:R0 u_bank2:R0 u_bank3:R0 u_engine*:R0
export MAX_ROUTING_LAYER = met5
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement. Engine inputs driven from afar get a buffer beside the pin
# (flow/grinnell_qrd/pin_buffers.tcl): in the plan of release 1.1 it took
# the engine pins that break the antenna rule after global route from 121 to
# 20 (runs/top_plan_1_1.rst).
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(QRD_ROOT)/flow/grinnell_qrd/pin_buffers.tcl
export QRD_PIN_BUFFER_SPAN = 300
# The legalizer does not read soft blockages: logic cells that it puts in
# one are legalized again outside it (flow/grinnell_qrd/keep_out.tcl).
export POST_DETAIL_PLACE_TCL = $(QRD_ROOT)/flow/grinnell_qrd/keep_out.tcl

# Clock tree: the pin on the north spine's centre line (QRD_CLOCK_PIN, from
# outline.py), a trunk of our own (flow/grinnell_qrd/clock_tree.tcl), and
# the tool's trees below its taps.
# A cluster diameter of 100 um shortens the gated trees' leaves. At the
# default cluster size a leaf buffer drove 30 registers, and 417 register
# clock pins read over 150 ps of slew at tt after global route (worst 183 ps);
# clusters of 20 keep the leaves under it.
export PRE_CTS_TCL = $(QRD_ROOT)/flow/grinnell_qrd/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 100 -sink_clustering_size 20 -repair_clock_nets
export QRD_SCAN_CHAINS = 16 17 18 19
export QRD_SCAN_SHAPE = west-east

# Routing on met1 to met5. Long nets between partitions get antenna diodes,
# which slow their edges, so repair keeps half the slew limit in hand.
# The lower layers keep a fifth of their tracks for pin access, and the upper
# a tenth. With 45% of met1 and 25% of met2 kept, the first route of the
# placed top overflowed by 30,600, and the router's extra passes cleared it
# by detours that added 28% to the wire (3.85 m against 3.00 m) and took
# clock trunk nets of 540 um to 2.9 mm (runs/route_1_1.rst).
export QRD_GRT_ADJUST = met1 0.2 met2 0.1 met3 0.1 met4 0.1 met5 0.1
# The first route has no overflow. Repair then adds buffers in the channels
# between the engines, and a scratch run stopped there on 47 gcells with one
# wire over (GRT-0232), over the met5 straps where they cross an engine. Let
# global routing finish with that overflow; its report is kept, and the
# detailed router resolves single-track overflow of this kind.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# ... and so do the flow's incremental reroutes in the stage
# (flow/grinnell_qrd/grt_hook.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(QRD_ROOT)/flow/grinnell_qrd/grt_hook.tcl

export SLEW_MARGIN = 50
export CAP_MARGIN = 20
# Antennas are repaired at global route, with a margin (flow/antenna_hook.tcl),
# and the detailed route gets one round of its own. In release 1.0.1 the
# repair was left to the detailed router, whose three rounds took the
# violations from 996 to about 60 in 108 minutes. Engine input pins that
# still break the rule after the route are buffered by the ECO stage
# (flow/eco.tcl), which repairs what remains.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# The ECO repairs against a 10% margin, not the flow's 50%: on the routed top
# the flow's margin made its first round repair 1,028 slews for 153 real
# ones, reroute 2,096 nets (55 min of detailed routing) and find 98 antenna
# nets after them (runs/top_route_3.rst).
export QRD_ECO_SLEW_MARGIN = 10
export QRD_ECO_CAP_MARGIN = 10
# Nets whose loads lie 500 um or more from their driver, and miss the slew
# limit on the extracted wires or the antenna rule, get a buffer halfway, in
# an engine channel where the halfway point is on an engine (flow/eco.tcl).
# On the fourth routed top, seven scan nets between the north and south rows
# and one crossbar net ran about 1.2 mm from a buf_12, and the ECO's resizer
# left them at up to 1.26 ns of slew over two rounds.
export QRD_ECO_SPLIT_SPAN = 500
# Clock nets of the tree builder whose sinks lie 300 um or more from their
# driver get a clock buffer halfway (flow/eco.tcl): on the routed top the
# accumulator clocks of back-substitution's rows reached 180 ps of slew at
# tt over 575 to 704 um.
export QRD_ECO_CLOCK_SPAN = 300
# After legalization has moved new cells, the top's ECO repairs only slews
# and loads, and leaves timing to the next round, which extracts the routed
# wires again. In the session of its incremental global route, the resizer
# builds buffer trees from the global routes, which on the routed top miss
# pins of nets that no ECO step had touched (RSZ-0075, RSZ-0074), and its
# timing repair on the legal places stopped with GRT-0703 there
# (runs/route_1_1.rst).
export QRD_ECO_MOVED_SETUP = 0
