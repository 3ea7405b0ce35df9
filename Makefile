# Ruian-EQM: lint, simulation, synthesis, layout, views and checks of both levels

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

include tools/tools.mk
include model/model.mk

BUILD := build
PORT_BUILD := $(BUILD)/eqm_port
TOP_BUILD := $(BUILD)/eqm_top
SIGNOFF := signoff

# Sources
KIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
LIB_RTL := rtl/eqm_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
PORT_RTL := $(LIB_RTL) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL := $(PORT_RTL) $(sort $(wildcard rtl/mem/*.sv rtl/top/*.sv))
MODELS := $(sort $(wildcard models/*.sv))
PORT_FLOW_SCRIPTS := $(shell sed -n 's|.*$$(FLOW_DIR)/scripts/\([a-z_]*\.tcl\).*|flow/scripts/\1|p' flow/eqm_port/config.mk)

# $(call digest,FILES) keeps in $@ the digests of FILES and the thread count, and rewrites it only
# when they change, so that a stage reruns on new content and not on a new timestamp
define digest
	mkdir -p $(@D)
	{ echo "THREADS=$(THREADS)"; sha256sum $(1); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: help
help:
	@echo "lint sim synth-port synth-top equiv-port gp-port place-port timing-port check-port check-selftest"
	@echo "route-port final-port views-port early-port early-top picture-port ci model doc"
	@echo "checks checks-selftest check-views check-views-selftest handoff handoff-selftest signoff"
	@echo "reset-bench reset-late reset-bench-selftest bench-selftest sim-rtl"

# Lint, with the memories' models and the kit's cells as the testbench compiles them
LINT := verilator --lint-only --timing --timescale 1ns/1ps -Wno-SPECIFYIGN
.PHONY: lint
lint:
	mkdir -p $(BUILD)/lint
	$(LINT) --top-module eqm_port $(PORT_RTL) $(KIT_CELLS) > $(BUILD)/lint/eqm_port.log 2>&1 \
	    || { cat $(BUILD)/lint/eqm_port.log; exit 1; }
	$(LINT) --top-module eqm_top $(MODELS) $(TOP_RTL) $(KIT_CELLS) > $(BUILD)/lint/eqm_top.log 2>&1 \
	    || { cat $(BUILD)/lint/eqm_top.log; exit 1; }
	@echo "lint: eqm_port and eqm_top clean"

# One testbench run: make sim TEST=workload SEED=3
TEST ?= workload
SEED ?= 1
SIM_BUILD := $(BUILD)/sim
.PHONY: sim
sim:
	mkdir -p $(SIM_BUILD)
	python3 scripts/bench_files.py designs/eqm_top.json signoff/eqm_top.toml > $(SIM_BUILD)/files.f
	$(SIM) -f $(SIM_BUILD)/files.f --top eqm_tb --timescale 1ns/1ps +test=$(TEST) +seed=$(SEED) \
	    2>&1 | tee $(SIM_BUILD)/$(TEST)_$(SEED).log
	@# The testbench ends with $$finish(0) on a failing run too, so the verdict line decides
	grep -qx 'BENCH PASS' $(SIM_BUILD)/$(TEST)_$(SEED).log

# Synthesis
PORT_NET := $(PORT_BUILD)/synth/net/eqm_port.v
TOP_NET := $(TOP_BUILD)/synth/net/eqm_top.v
# The partition's slow view for the top's synthesis; empty leaves the partition a black box
TOP_PORT_LIB ?=
.PHONY: synth-port synth-top
synth-port: $(PORT_NET)
synth-top: $(TOP_NET)

$(PORT_BUILD)/synth.sha: FORCE
	$(call digest,$(PORT_RTL) tools/synth.tcl constraints/eqm_port.func.sdc)
$(PORT_NET): $(PORT_BUILD)/synth.sha
	rm -rf $(PORT_BUILD)/synth
	mkdir -p $(PORT_BUILD)/synth
	$(SYNTH) eqm_port $(PORT_BUILD)/synth > $(PORT_BUILD)/synth/synth.log 2>&1 \
	    || { tail -n 40 $(PORT_BUILD)/synth/synth.log; exit 1; }
	grep -h 'FLOW-040' $(PORT_BUILD)/synth/synth.log

$(TOP_BUILD)/synth.sha: FORCE
	$(call digest,$(TOP_RTL) tools/synth.tcl constraints/eqm_top.func.sdc $(TOP_PORT_LIB))
$(TOP_NET): $(TOP_BUILD)/synth.sha
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth
	PORT_LIB=$(TOP_PORT_LIB) $(SYNTH) eqm_top $(TOP_BUILD)/synth > $(TOP_BUILD)/synth/synth.log 2>&1 \
	    || { tail -n 40 $(TOP_BUILD)/synth/synth.log; exit 1; }
	grep -h 'FLOW-040' $(TOP_BUILD)/synth/synth.log

# Equivalence of the partition's netlist and its RTL
# No reset is named and no input is held, so the claim covers every power-up of the netlist.
.PHONY: equiv-port
equiv-port: $(PORT_NET)
	EQUIV_THREADS=$(THREADS) $(EQUIV) $(PORT_BUILD)/synth eqm_port core_clk ilk_tx_clk ilk_rx_clk > $(PORT_BUILD)/synth/equiv.log 2>&1 \
	    || { tail -n 40 $(PORT_BUILD)/synth/equiv.log; exit 1; }
	grep -h 'Verdict' $(PORT_BUILD)/synth/equiv.log

# Partition layout
# The flow works in PORT_FLOW. Global placement starts it afresh whenever the netlist, the
# constraints or the flow's settings change, and placement goes on from there.
PORT_FLOW := $(abspath $(PORT_BUILD)/flow)
PORT_RESULTS := $(call orfs_results,eqm_port,$(PORT_FLOW))
PORT_REPORTS := $(call orfs_reports,eqm_port,$(PORT_FLOW))
PORT_GP_DEF := $(PORT_BUILD)/gp/eqm_port.def
PORT_PLACE_DEF := $(PORT_BUILD)/place/eqm_port.def
.PHONY: gp-port place-port
gp-port: $(PORT_GP_DEF)
place-port: $(PORT_PLACE_DEF)

$(PORT_BUILD)/gp.sha: $(PORT_NET) FORCE
	$(call digest,$(PORT_NET) constraints/eqm_port.func.sdc flow/eqm_port/config.mk $(PORT_FLOW_SCRIPTS))
$(PORT_GP_DEF): $(PORT_BUILD)/gp.sha
	rm -rf $(PORT_FLOW) $(PORT_BUILD)/gp $(PORT_BUILD)/place
	mkdir -p $(PORT_BUILD)/gp
	$(call layout,eqm_port,$(PORT_FLOW),$(PORT_NET),$(PORT_RESULTS)/3_3_place_gp.odb) \
	    > $(PORT_BUILD)/gp/flow.log 2>&1 || { tail -n 40 $(PORT_BUILD)/gp/flow.log; exit 1; }
	cp $(PORT_RESULTS)/3_3_place_gp.odb $(PORT_BUILD)/gp/eqm_port.odb
	$(call export_def,$(PORT_BUILD)/gp/eqm_port.odb,$@) > $(PORT_BUILD)/gp/export.log 2>&1

$(PORT_PLACE_DEF): $(PORT_GP_DEF)
	rm -rf $(PORT_BUILD)/place
	mkdir -p $(PORT_BUILD)/place
	$(call layout,eqm_port,$(PORT_FLOW),$(PORT_NET),place) \
	    > $(PORT_BUILD)/place/flow.log 2>&1 || { tail -n 40 $(PORT_BUILD)/place/flow.log; exit 1; }
	cp $(PORT_RESULTS)/3_place.odb $(PORT_BUILD)/place/eqm_port.odb
	cp $(PORT_RESULTS)/3_place.sdc $(PORT_BUILD)/place/eqm_port.sdc
	cp $(PORT_REPORTS)/scan_chains.txt $(PORT_BUILD)/place/scan_chains.txt
	$(call export_def,$(PORT_BUILD)/place/eqm_port.odb,$@) > $(PORT_BUILD)/place/export.log 2>&1

# Partition routing
# The clock tree, its repair, the routes and the fill cells go on from the placement in PORT_FLOW.
# The ECO times the routed design on extracted wires and repairs what misses in the flow's
# variant eco, whose final report and GDS are the product.
PORT_ROUTE_ODB := $(PORT_BUILD)/route/eqm_port.odb
PORT_ECO_RESULTS := $(PORT_FLOW)/results/asap7/eqm_port/eco
PORT_FINAL := $(PORT_BUILD)/final
PORT_FINAL_DEF := $(PORT_FINAL)/eqm_port.def
PORT_SPEF := $(foreach corner,SS TT FF,$(PORT_FINAL)/eqm_port_$(corner).spef)
ECO_MARGINS := ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=10
.PHONY: route-port final-port
route-port: $(PORT_ROUTE_ODB)
final-port: $(PORT_FINAL_DEF)

$(PORT_ROUTE_ODB): $(PORT_PLACE_DEF)
	rm -rf $(PORT_BUILD)/route $(PORT_FLOW)/*/asap7/eqm_port/eco
	mkdir -p $(PORT_BUILD)/route
	$(call layout,eqm_port,$(PORT_FLOW),$(PORT_NET),$(PORT_RESULTS)/5_route.odb $(PORT_RESULTS)/5_route.sdc) \
	    > $(PORT_BUILD)/route/flow.log 2>&1 || { tail -n 40 $(PORT_BUILD)/route/flow.log; exit 1; }
	cp $(PORT_RESULTS)/5_route.odb $@

$(PORT_BUILD)/final.sha: $(PORT_ROUTE_ODB) FORCE
	mkdir -p $(PORT_BUILD)
	{ echo "$(ECO_MARGINS)"; sha256sum $(PORT_ROUTE_ODB) constraints/eqm_port.shift.sdc \
	    flow/scripts/eqm_port_eco.tcl flow/scripts/eqm_port_final_report.tcl; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call port_eco,STEP,MODE,CORNERS,REPAIR,INPUT,OUTPUT[,HOLD_MARGIN]) repairs the routed
# partition in one mode
port_eco = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/eqm_port/config.mk WORK_HOME=$(PORT_FLOW) FLOW_VARIANT=eco \
    CORNERS='$(3)' $(ECO_MARGINS) $(if $(7),ECO_HOLD_MARGIN=$(7)) ECO_MODE=$(2) ECO_REPAIR=$(4) \
    ECO_SLACK_FILE=5_7_setup_slow.txt \
    ECO_SDC=$(CURDIR)/constraints/eqm_port.$(2).sdc ECO_INPUT=$(5) ECO_OUTPUT=$(6) \
    RUN_SCRIPT=$(CURDIR)/flow/scripts/eqm_port_eco.tcl RUN_LOG_NAME_STEM=$(1) run \
    > $(PORT_FINAL)/$(1).log 2>&1 || { tail -n 40 $(PORT_FINAL)/$(1).log; exit 1; }

# The functional repair goes first. Shift then pads the paths that it times by itself:
# crossings, raw resets and the link inputs with their tester skew, to a hold margin of 5 ps
# because most of them are scan hops that the hold cell budget must cover. A functional round
# mends setup and keeps every hold cell, and the core input registers then get their last hold
# cells from a slow and a fast session of their own. The kit has one set of extraction rules, so
# the three corners' SPEF files carry the same wires.
$(PORT_FINAL_DEF): $(PORT_BUILD)/final.sha
	rm -rf $(PORT_FINAL) $(PORT_FLOW)/*/asap7/eqm_port/eco
	mkdir -p $(PORT_FINAL) $(PORT_ECO_RESULTS)
	cp $(PORT_RESULTS)/5_route.sdc $(PORT_ECO_RESULTS)/5_route.sdc
	$(call port_eco,5_4_eco_func,func,slow fast,both,../base/5_route.odb,5_4_eco.odb)
	$(call port_eco,5_5_eco_shift,shift,slow fast,hold,5_4_eco.odb,5_5_eco.odb,5)
	$(call port_eco,5_6_eco_func,func,slow fast,setup,5_5_eco.odb,5_6_eco.odb)
	$(call port_eco,5_7_eco_report,func,slow,report,5_6_eco.odb,)
	$(call port_eco,5_8_eco_pad,func,fast,pad,5_6_eco.odb,5_route.odb)
	test -s $(PORT_ECO_RESULTS)/5_route.odb
	grep -h '^eco' $(PORT_FINAL)/5_*_eco_*.log
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/eqm_port/config.mk WORK_HOME=$(PORT_FLOW) FLOW_VARIANT=eco \
	    POST_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/eqm_port_final_report.tcl do-finish do-gds \
	    > $(PORT_FINAL)/finish.log 2>&1 || { tail -n 40 $(PORT_FINAL)/finish.log; exit 1; }
	grep '^final' $(PORT_FINAL)/finish.log
	cp $(PORT_ECO_RESULTS)/6_final.odb $(PORT_FINAL)/eqm_port.odb
	cp $(PORT_ECO_RESULTS)/6_final.gds $(PORT_FINAL)/eqm_port.gds
	cp $(PORT_ECO_RESULTS)/6_final.v $(PORT_FINAL)/eqm_port.v
	cp $(PORT_REPORTS)/scan_chains.txt $(PORT_FINAL)/scan_chains.txt
	for spef in $(PORT_SPEF); do cp $(PORT_ECO_RESULTS)/6_final.spef $$spef; done
	$(call export_def,$(PORT_FINAL)/eqm_port.odb,$@) > $(PORT_FINAL)/export.log 2>&1

# Placed timing of the partition in each mode, at the slow corner unless TIMING_CORNER is given
TIMING_CORNER ?= SS
.PHONY: timing-port
timing-port: $(foreach mode,func shift,$(PORT_BUILD)/place/timing_$(mode)_$(TIMING_CORNER).rpt)
$(PORT_BUILD)/place/timing_%_$(TIMING_CORNER).rpt: $(PORT_PLACE_DEF) constraints/eqm_port.%.sdc flow/scripts/report_placed.tcl
	REPORT_ODB=$(PORT_BUILD)/place/eqm_port.odb REPORT_SDC=constraints/eqm_port.$*.sdc REPORT_CORNER=$(TIMING_CORNER) \
	    $(call pnr_script,flow/scripts/report_placed.tcl) > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	grep -E '^(worst slack|tns)' $@

# Checks of the placed partition: constraints, legality and supplies, then the floorplan and
# scan targets
PORT_CHECK := $(PORT_BUILD)/check
check_env = CHECK_DEF=$(PORT_PLACE_DEF) CHECK_NETLIST=$(PORT_NET) CHECK_LEVEL=eqm_port
.PHONY: check-port check-selftest
check-port: $(PORT_PLACE_DEF)
	mkdir -p $(PORT_CHECK)
	for mode in func shift; do \
	    $(check_env) CHECK_SDC=constraints/eqm_port.$$mode.sdc \
	        openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_placed.tcl \
	        > $(PORT_CHECK)/placed_$$mode.log 2>&1 || { tail -n 60 $(PORT_CHECK)/placed_$$mode.log; exit 1; }; \
	    grep '^check_placed:' $(PORT_CHECK)/placed_$$mode.log; \
	done
	$(check_env) CHECK_CONFIG=flow/eqm_port/config.mk \
	    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
	    > $(PORT_CHECK)/floorplan.log 2>&1 || { grep -E '^(PASS|FAIL|ERROR|check_floorplan)' $(PORT_CHECK)/floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL|check_floorplan)' $(PORT_CHECK)/floorplan.log

# Each bad settings file must fail the floorplan check on the item named beside it
SELFTEST_CASES := config_wrong_layer:routing_layers config_long_chains:scan_length_setting
check-selftest: $(PORT_PLACE_DEF)
	mkdir -p $(PORT_CHECK)
	for entry in $(SELFTEST_CASES); do \
	    case=$${entry%%:*}; item=$${entry##*:}; log=$(PORT_CHECK)/selftest_$$case.log; \
	    if $(check_env) CHECK_CONFIG=tests/cases/$$case.mk \
	        openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "check-selftest: $$case passed the check"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$item" $$log || { echo "check-selftest: $$case did not fail on $$item"; tail -n 20 $$log; exit 1; }; \
	    echo "check-selftest: $$case fails on $$item as expected"; \
	done

# Timing views and abstract of the routed partition, one corner a session, for the top
PORT_VIEWS := $(PORT_BUILD)/views
VIEW_CORNERS := SS TT FF
.PHONY: views-port
views-port: $(VIEW_CORNERS:%=$(PORT_VIEWS)/eqm_port_%.lib) $(PORT_VIEWS)/eqm_port.lef

# The views leave out the input drivers, since the top's own cells drive these pins
$(PORT_VIEWS)/eqm_port.sdc: constraints/eqm_port.func.sdc
	mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

$(PORT_VIEWS)/eqm_port_%.lib: $(PORT_FINAL_DEF) $(PORT_VIEWS)/eqm_port.sdc flow/scripts/write_views.tcl
	VIEW_ODB=$(PORT_FINAL)/eqm_port.odb VIEW_SPEF=$(PORT_FINAL)/eqm_port_$*.spef \
	    VIEW_SDC=$(PORT_VIEWS)/eqm_port.sdc VIEW_CORNER=$* \
	    VIEW_LIB=$@ VIEW_LEF=$(if $(filter SS,$*),$(PORT_VIEWS)/eqm_port.lef) \
	    $(call pnr_script,flow/scripts/write_views.tcl) > $(PORT_VIEWS)/views_$*.log 2>&1 \
	    || { tail -n 40 $(PORT_VIEWS)/views_$*.log; exit 1; }
	grep '^view' $(PORT_VIEWS)/views_$*.log

$(PORT_VIEWS)/eqm_port.lef: $(PORT_VIEWS)/eqm_port_SS.lib

# Early sign-off: constraints and taps of the placed partition, and of the top as far as it is built
TOP_EARLY_INPUT ?= $(TOP_NET)
include flow/eqm_top/top.mk
include scripts/checks.mk
include scripts/hold.mk
include tb/gate/gate.mk
include scripts/handoff.mk
include scripts/reset_bench.mk
include scripts/bench_selftest.mk
.PHONY: early-port early-top
early-port: $(PORT_PLACE_DEF)
	$(SIGNOFF) run signoff/eqm_port.toml --early $(PORT_PLACE_DEF)
early-top: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run signoff/eqm_top.toml --early $(TOP_EARLY_INPUT)

# Picture of the routed partition
.PHONY: picture-port
picture-port: $(PORT_BUILD)/eqm_port.png
$(PORT_BUILD)/eqm_port.png: $(PORT_FINAL_DEF) flow/scripts/save_picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PORT_FINAL_DEF) PICTURE_PNG=$@ \
	    openroad -exit -no_init -no_splash flow/scripts/save_picture.tcl > $(PORT_BUILD)/picture.log 2>&1 \
	    || { tail -n 20 $(PORT_BUILD)/picture.log; exit 1; }
	test -s $@ || { echo "picture-port: no image written"; tail -n 20 $(PORT_BUILD)/picture.log; exit 1; }

# Documents
DOCS := $(patsubst doc/%.rst,$(BUILD)/doc/%.html,$(wildcard doc/*.rst))
.PHONY: doc
doc: $(DOCS)
$(BUILD)/doc/%.html: doc/%.rst
	mkdir -p $(@D)
	python3 -m docutils --halt=warning $< $@

# Continuous integration, in order, stopping at the first failure. Steps run one after another
# with the whole machine's threads.
.PHONY: ci
ci:
	$(MAKE) --no-print-directory lint
	$(MAKE) --no-print-directory reset-bench
	$(MAKE) --no-print-directory reset-bench-selftest
	$(MAKE) --no-print-directory bench-selftest
	$(SIGNOFF) run signoff/eqm_port.toml --only lock,design,bench,coverage,mutants -j 14
	$(SIGNOFF) run signoff/eqm_top.toml --only lock,design,bench,coverage,mutants -j 14
	$(MAKE) --no-print-directory THREADS=8 synth-port
	$(MAKE) --no-print-directory THREADS=8 gp-port
	$(MAKE) --no-print-directory THREADS=8 check-port
	$(MAKE) --no-print-directory THREADS=8 equiv-port
	$(MAKE) --no-print-directory THREADS=8 early-port
	$(MAKE) --no-print-directory THREADS=8 synth-top
	$(MAKE) --no-print-directory THREADS=8 early-top

# Whole sign-off, outside CI: both levels from the sources to GDS and views, the sign-off command on
# the partition and then on the top, and the project's own checks. Every step after the layout runs
# even where an earlier one fails, and the target fails at the end if any did.
SIGNOFF_CORES ?= 8
OWN_CHECKS := checks check-views scan-sim-port scan-sim-top reset-sim-port reset-sim-top reset-bench
.PHONY: signoff own-checks
signoff:
	$(MAKE) --no-print-directory THREADS=8 final-port views-port
	$(MAKE) --no-print-directory THREADS=8 TOP_PORT_LIB=$(PORT_VIEWS)/eqm_port_SS.lib final-top
	status=0; \
	$(SIGNOFF) run signoff/eqm_port.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(SIGNOFF) run signoff/eqm_top.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status
own-checks: $(OWN_CHECKS)
