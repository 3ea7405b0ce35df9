# eqm_top, with the memories and the four hardened partitions
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = eqm_top
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# Synthesis
EQM_BUILD ?= $(PROJECT_DIR)/build
export SYNTH_NETLIST_FILES ?= $(EQM_BUILD)/eqm_top/synth/net/eqm_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/eqm_top.func.sdc
export EQM_SDC = $(SDC_FILE)
export EQM_SCAN_FREE = 1

# Macros: the kit's memories and the partition's views
export PORT_VIEWS ?= $(EQM_BUILD)/eqm_port/views
MEMORIES = fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) $(PORT_VIEWS)/eqm_port.lef
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PORT_VIEWS)/eqm_port_SS.lib
PORT_GDS ?= $(EQM_BUILD)/eqm_port/final/eqm_port.gds
export ADDITIONAL_GDS = $(PORT_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Timing corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PORT_VIEWS)/eqm_port_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PORT_VIEWS)/eqm_port_FF.lib

# Cells
# The platform bars the scan flops and clock gates; the scan step places SDFH itself.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Floorplan
# The die follows from the partition's outline: four rows of one partition height plus the gap
# between partitions, and the columns below from west to east.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/eqm_top_outline.tcl
export EQM_PORT_GAP = 10
export EQM_WEST_STRIP = 30
export EQM_BANK_CHANNEL = 30
export EQM_SPINE = 30
export EQM_LINK_CHANNEL = 20
# Rows east of the partitions for the link ports' buffers, 4 um wide once the partition's halo is
# taken off
export EQM_EAST_STRIP = 6
export EQM_CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Macros, keep-outs and regions
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/eqm_top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/eqm_top_regions.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export EQM_DN_STAGES = 0.40 0.60

# Power grid and pins
export PDN_TCL = $(FLOW_DIR)/scripts/eqm_top_pdn.tcl
# Pins go in after the grid, so that they keep clear of its straps
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/eqm_top_pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = core_clk:0-4 cfg_clk:5 dn_clk:6-7
export SCAN_MAX_LENGTH = 1000
# No SCAN_SYNC_FIRST: the top's only synchronizers are the reset synchronizers, outside the chains
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Clock tree and repair
# A skew bound keeps the tree builder from spending skew on timing, which the limits between
# levels do not leave room for.
export CTS_ARGS = -repair_clock_nets -max_skew 50
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/eqm_top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/eqm_top_post_cts.tcl
export SCAN_RESTITCH_TCL = $(FLOW_DIR)/scripts/scan_restitch.tcl
export HOLD_SLACK_MARGIN = 15

# Global route
# No repair between global routing and its reroute: on the top with stand-in views it put 105,781
# buffers on 74,963 nets (43,648 counted as long wires, 17,645 as nets into or over the
# partitions), and the reroute then failed with 571,081 tracks of overflow. Timing is repaired
# after the clock tree instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Timing ECO on the routed design, ahead of the fillers
export PRE_FILLCELL_TCL = $(FLOW_DIR)/scripts/eqm_top_eco.tcl
# The routed ECO pads hold to the flow's margin in both modes; the memory inputs get 3 ps more by
# the ECO's own clock uncertainty at the memories' clock pins (flow/scripts/eqm_top_eco.tcl).
# Release 1.2 padded every functional path to 18 ps, scan hops too.
export EQM_ECO_HOLD_MARGIN = 15
export EQM_ECO_SHIFT_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export EQM_SHIFT_SDC = $(PROJECT_DIR)/constraints/eqm_top.shift.sdc

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl
