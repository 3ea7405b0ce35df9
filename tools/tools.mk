# Tool commands and options for the project's Makefile

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Synthesis: $(SYNTH) LEVEL OUTDIR writes OUTDIR/net/LEVEL.v, its cell counts, the RTL reference
# OUTDIR/ref/LEVEL.v and the stages for eqcheck
SYNTH_EXE := gatesyn
SYNTH = SYNTH_THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl

# Place and route: the ORFS make flow with the router in place of OpenROAD
PNR_EXE := /usr/local/bin/laypnr
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# $(call layout,LEVEL,WORK_HOME,NETLIST,TARGETS) runs the flow on a netlist of synthesis. The
# netlist goes in as the flow's own synthesis result, and -o keeps make from redoing that step.
orfs_results = $(2)/results/asap7/$(1)/base
orfs_reports = $(2)/reports/asap7/$(1)/base
define layout
	mkdir -p $(call orfs_results,$(1),$(2))
	cp -p $(3) $(call orfs_results,$(1),$(2))/1_2_yosys.v
	cp -p constraints/$(1).func.sdc $(call orfs_results,$(1),$(2))/1_2_yosys.sdc
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(2) \
	    -o $(call orfs_results,$(1),$(2))/1_2_yosys.v -o $(call orfs_results,$(1),$(2))/1_2_yosys.sdc $(4)
endef

# $(call pnr_script,SCRIPT) runs an OpenROAD script in the router, which reads its own databases
pnr_script = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS) $(1)

# $(call export_def,ODB,DEF): the router's databases are not readable by OpenROAD or the sign-off
export_def = EXPORT_ODB=$(1) EXPORT_DEF=$(2) $(call pnr_script,tools/hooks/export_def.tcl)

# Simulation: $(SIM) -f FILES.f --top TB; the simulator takes plusargs as they are
SIM_EXE := poppy
SIM_THREADS ?= 4
SIM = $(SIM_EXE) sim --threads $(SIM_THREADS) --seed $(or $(SEED),1)
SIM_VERILATE = $(SIM_EXE) verilate
# $(call SIM_RANDOM_START,N,MODULE): every flop of MODULE starts at a random value drawn from N
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# Equivalence: $(EQUIV) DIR TOP CLOCK... proves DIR/net/TOP.v equal to DIR/ref/TOP.v, the two files
# that $(SYNTH) writes
EQUIV = tools/equivalence.sh

# Settings of the router for the top's layout
# Its repair cures nets that neighbours might disturb even where no sign-off aim is set: resets,
# inputs of blocks and wires over hardened blocks. Such cures have taken 17,000 buffers at a top
# and overflowed its global route, and no limit of the project asks for them, so the top turns
# them off from the taps on (the setting is kept in the database). The flow variable
# PNR_AIM_PARTS does not reach the database in the make flow, so a hook sets it.
# EQM_ROUTED_REPAIR is the router's own repair of a routed design, for the top's ECO.
TOP_LAYOUT_SETTINGS = PRE_TAPCELL_TCL=$(CURDIR)/tools/hooks/top_settings.tcl \
    EQM_ROUTED_REPAIR=$(CURDIR)/tools/hooks/routed_repair.tcl
TOP_PLACE_HOOKS = tools/hooks/top_settings.tcl
TOP_FINAL_HOOKS = tools/hooks/routed_repair.tcl
