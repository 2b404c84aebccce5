# Shared flow settings

export PLATFORM = sky130hd
ifeq ($(QRD_ROOT),)
  QRD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export QRD_ROOT
export QRD_BUILD ?= $(QRD_ROOT)/build
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS = $(QRD_BUILD)/views

# Read the file list of a design description
design_files = $(if $(1),$(addprefix $(QRD_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))))

include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_TYP_LIBS)
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Floorplan and placement
export POST_FLOORPLAN_TCL = $(QRD_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QRD_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(QRD_ROOT)/flow/place_hook.tcl
export PRE_DETAIL_PLACE_TCL = $(QRD_ROOT)/flow/place_hook.tcl
export PRE_CTS_TCL = $(QRD_ROOT)/flow/place_hook.tcl

# Skip improve_placement, which moves cells against the tie cell padding
# and fails the placement check (DPL-0033).
export ENABLE_DPO = 0

# Clock tree, with the SDC read again once the tree is built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(QRD_ROOT)/flow/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(QRD_ROOT)/flow/grt_hook.tcl
# The flow's repair after global route reroutes the nets it changed without
# -allow_congestion, and its antenna repair then reroutes likewise: in the
# plan of release 1.1 the top stopped there on GRT-0116 and the engine on
# GRT-0232, both with a first route of no or little overflow. The same repair
# runs in a hook of its own whose reroutes allow congestion
# (flow/grt_repair.tcl), and the antenna repair after it (flow/antenna_hook.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(QRD_ROOT)/flow/grt_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
