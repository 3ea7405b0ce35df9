# eqm_port, the link partition
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = eqm_port
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# Synthesis
EQM_BUILD ?= $(PROJECT_DIR)/build
export SYNTH_NETLIST_FILES ?= $(EQM_BUILD)/eqm_port/synth/net/eqm_port.v
export SDC_FILE = $(PROJECT_DIR)/constraints/eqm_port.func.sdc
export EQM_SDC = $(SDC_FILE)
export EQM_SCAN_FREE = 1

# Timing corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Cells
# The platform bars the scan flops and clock gates; the scan step places SDFH itself.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Floorplan
# 9,756 um2 of cells after the scan swap at 58% of the core (runs/ gives the derivation)
export DIE_AREA = 0 0 131.922 131.760
export CORE_AREA = 1.080 1.080 130.842 130.680
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/eqm_port_pdn.tcl
# Pins go in after the grid, so that they keep clear of its M6 straps
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/eqm_port_pins.tcl

# Wire values
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/eqm_port_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
export SCAN_CHAINS = core_clk:0-14 ilk_tx_clk,ilk_rx_clk:15
export SCAN_MAX_LENGTH = 1000
export SCAN_SYNC_FIRST = *.meta[[]* *.meta$$*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
# Input port buffers go to their pins before the placement's repair, and stay there once legal
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/eqm_port_input_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/eqm_port_input_fix.tcl

# Clock tree and repair
# SLVT tree buffers keep the partition's own core_clk insertion near 240 ps at SS, which leaves
# the top its share of the 600 ps
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export SCAN_RESTITCH_TCL = $(FLOW_DIR)/scripts/scan_restitch.tcl
export HOLD_SLACK_MARGIN = 15
