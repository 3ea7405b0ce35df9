# eqm_top layout targets, from placement to the final layout, for the project's Makefile
# The layout reads the top's netlist as synthesized with the partition's slow view:
#   make final-top TOP_PORT_LIB=build/eqm_port/views/eqm_port_SS.lib

TOP_NETLIST ?= build/eqm_top/synth/net/eqm_top.v
TOP_WORK ?= $(CURDIR)/build/eqm_top
TOP_PORT_VIEWS ?= $(CURDIR)/build/eqm_port/views
TOP_PORT_GDS ?= $(CURDIR)/build/eqm_port/final/eqm_port.gds
TOP_RESULTS = $(call orfs_results,eqm_top,$(TOP_WORK))
TOP_REPORTS = $(call orfs_reports,eqm_top,$(TOP_WORK))
TOP_LOGS = $(TOP_WORK)/logs/asap7/eqm_top/base
TOP_VIEWS = $(abspath $(TOP_PORT_VIEWS))
TOP_VIEW_FILES = $(TOP_VIEWS)/eqm_port.lef $(TOP_VIEWS)/eqm_port_SS.lib $(TOP_VIEWS)/eqm_port_TT.lib \
    $(TOP_VIEWS)/eqm_port_FF.lib
TOP_SETTINGS = PORT_VIEWS=$(TOP_VIEWS) PORT_GDS=$(abspath $(TOP_PORT_GDS)) $(TOP_LAYOUT_SETTINGS)
top_layout = $(call layout,eqm_top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SETTINGS) $(1))
top_report = REPORT_ODB=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) PORT_VIEWS=$(TOP_VIEWS) \
    $(call pnr_script,flow/scripts/eqm_top_report.tcl) > $(4)

# Scripts of each stage
TOP_PLACE_SCRIPTS = flow/scripts/eqm_top_outline.tcl flow/scripts/scan_swap.tcl \
    flow/scripts/eqm_top_macros.tcl flow/scripts/eqm_top_regions.tcl flow/scripts/eqm_top_pdn.tcl \
    flow/scripts/eqm_top_pins.tcl flow/scripts/scan_stitch.tcl
TOP_CTS_SCRIPTS = flow/scripts/eqm_top_pre_cts.tcl flow/scripts/eqm_top_post_cts.tcl flow/scripts/scan_restitch.tcl
TOP_FINAL_SCRIPTS = flow/scripts/eqm_top_eco.tcl flow/scripts/pre_final_report.tcl flow/scripts/eqm_top_spef.tcl

# $(call top_clean,STAGES) removes the flow's results, logs and reports from those stages on
top_clean = for stage in $(1); do rm -rf $(TOP_RESULTS)/$${stage}_* $(TOP_LOGS)/$${stage}_* \
    $(TOP_REPORTS)/$${stage}_*; done

.PHONY: place-top cts-top gr-top route-top final-top picture-top routed-picture-top

# Placement
# Floorplan, macros, grid, pins, placement and scan, then placed timing of both modes, as placed and
# after the flow's post-placement repair (a side branch: the clock tree starts from 3_place)
place-top: $(TOP_WORK)/place/eqm_top.def

$(TOP_WORK)/place.sha: $(TOP_NETLIST) FORCE
	$(call digest,$(TOP_NETLIST) constraints/eqm_top.func.sdc constraints/eqm_top.shift.sdc \
	    flow/eqm_top/config.mk tools/tools.mk $(TOP_PLACE_HOOKS) $(TOP_PLACE_SCRIPTS) $(TOP_VIEW_FILES))
$(TOP_WORK)/place/eqm_top.def: $(TOP_WORK)/place.sha
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_WORK)/place
	mkdir -p $(TOP_WORK)/place
	$(call top_layout,place place_repair_timing) > $(TOP_WORK)/place/flow.log 2>&1 \
	    || { tail -n 40 $(TOP_WORK)/place/flow.log; exit 1; }
	$(call top_report,$(TOP_RESULTS)/3_place.odb,func,SS,$(TOP_WORK)/place/timing_func_SS.rpt)
	$(call top_report,$(TOP_RESULTS)/3_place.odb,shift,SS,$(TOP_WORK)/place/timing_shift_SS.rpt)
	$(call top_report,$(TOP_RESULTS)/3_6_place_repair_timing.odb,func,SS,$(TOP_WORK)/place/repaired_func_SS.rpt)
	$(call top_report,$(TOP_RESULTS)/3_6_place_repair_timing.odb,shift,SS,$(TOP_WORK)/place/repaired_shift_SS.rpt)
	$(call export_def,$(TOP_RESULTS)/3_place.odb,$@) > $(TOP_WORK)/place/export.log 2>&1

# Clock trees and the repair behind them
cts-top: $(TOP_WORK)/cts/eqm_top.def

$(TOP_WORK)/cts.sha: $(TOP_WORK)/place/eqm_top.def FORCE
	$(call digest,$(TOP_WORK)/place.sha $(TOP_CTS_SCRIPTS))
$(TOP_WORK)/cts/eqm_top.def: $(TOP_WORK)/cts.sha
	$(call top_clean,4 5 6)
	rm -rf $(TOP_WORK)/cts
	mkdir -p $(TOP_WORK)/cts
	$(call top_layout,cts) > $(TOP_WORK)/cts/flow.log 2>&1 || { tail -n 40 $(TOP_WORK)/cts/flow.log; exit 1; }
	for corner in SS FF; do \
	    REPORT_TREE=1 REPORT_PARASITICS=placement $(call top_report,$(TOP_RESULTS)/4_cts.odb,func,$$corner,$(TOP_WORK)/cts/timing_func_$$corner.rpt); \
	done
	$(call export_def,$(TOP_RESULTS)/4_cts.odb,$@) > $(TOP_WORK)/cts/export.log 2>&1

# Global and detailed routing with antenna repair
# gr-top stops after global routing, where settings are judged.
gr-top: $(TOP_WORK)/cts/eqm_top.def
	$(call top_clean,5 6)
	rm -rf $(TOP_WORK)/grt
	mkdir -p $(TOP_WORK)/grt
	$(call top_layout,grt) > $(TOP_WORK)/grt/flow.log 2>&1 || { tail -n 40 $(TOP_WORK)/grt/flow.log; exit 1; }
	for corner in SS FF; do \
	    REPORT_TREE=1 $(call top_report,$(TOP_RESULTS)/5_1_grt.odb,func,$$corner,$(TOP_WORK)/grt/timing_func_$$corner.rpt); \
	done
	REPORT_TREE=1 $(call top_report,$(TOP_RESULTS)/5_1_grt.odb,shift,SS,$(TOP_WORK)/grt/timing_shift_SS.rpt)
	$(call export_def,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_WORK)/grt/eqm_top.def) > $(TOP_WORK)/grt/export.log 2>&1

route-top: $(TOP_WORK)/route/eqm_top.def

$(TOP_WORK)/route.sha: $(TOP_WORK)/cts/eqm_top.def FORCE
	$(call digest,$(TOP_WORK)/cts.sha)
$(TOP_WORK)/route/eqm_top.def: $(TOP_WORK)/route.sha
	$(call top_clean,5 6)
	rm -rf $(TOP_WORK)/route $(TOP_WORK)/grt
	mkdir -p $(TOP_WORK)/route
	$(call top_layout,$(TOP_RESULTS)/5_2_route.odb) > $(TOP_WORK)/route/flow.log 2>&1 \
	    || { tail -n 40 $(TOP_WORK)/route/flow.log; exit 1; }
	$(call export_def,$(TOP_RESULTS)/5_2_route.odb,$@) > $(TOP_WORK)/route/export.log 2>&1

# Final layout: the timing ECO on the routed design, fillers, metal fill, final report, GDS merged
# with the memories and the partition, the netlist and the parasitics of each corner
TOP_FINAL = $(TOP_WORK)/final
final-top: $(TOP_FINAL)/eqm_top.gds

$(TOP_WORK)/final.sha: $(TOP_WORK)/route/eqm_top.def FORCE
	$(call digest,$(TOP_WORK)/route.sha $(TOP_FINAL_HOOKS) $(TOP_FINAL_SCRIPTS) $(TOP_PORT_GDS))
$(TOP_FINAL)/eqm_top.gds: $(TOP_WORK)/final.sha
	rm -f $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_LOGS)/5_3_*
	$(call top_clean,6)
	rm -rf $(TOP_FINAL)
	mkdir -p $(TOP_FINAL)
	$(call top_layout,finish) > $(TOP_FINAL)/flow.log 2>&1 || { tail -n 40 $(TOP_FINAL)/flow.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/eqm_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/eqm_top.v
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP_FINAL)/scan_chains.txt
	SPEF_ODB=$(TOP_RESULTS)/6_final.odb SPEF_PREFIX=$(TOP_FINAL)/eqm_top \
	    $(call pnr_script,flow/scripts/eqm_top_spef.tcl) > $(TOP_FINAL)/spef.log 2>&1 \
	    || { tail -n 20 $(TOP_FINAL)/spef.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $@

# Pictures of the placed layout and of the global route's congestion
picture-top:
	PICTURE_DEF=$(TOP_WORK)/place/eqm_top.def PICTURE_PNG=$(TOP_WORK)/eqm_top.png PICTURE_WIDTH=600 \
	PORT_VIEWS=$(TOP_VIEWS) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/scripts/eqm_top_picture.tcl
	PICTURE_DEF=$(TOP_WORK)/grt/eqm_top.def PICTURE_PNG=$(TOP_WORK)/grt/macros.png PICTURE_WIDTH=1000 \
	PICTURE_PLAIN=1 PORT_VIEWS=$(TOP_VIEWS) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/scripts/eqm_top_picture.tcl
	python3 flow/scripts/eqm_top_congestion.py $(TOP_REPORTS)/congestion.rpt $(TOP_WORK)/grt/eqm_top.def \
	    $(TOP_WORK)/grt/macros.png $(TOP_WORK)/eqm_top_congestion.png

# Picture of the routed top for the README
routed-picture-top: $(TOP_FINAL)/eqm_top.gds
	PICTURE_DEF=$(TOP_FINAL)/eqm_top.def PICTURE_PNG=doc/images/eqm_top_routed.png PICTURE_WIDTH=500 \
	PICTURE_PLAIN=1 PORT_VIEWS=$(TOP_VIEWS) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/scripts/eqm_top_picture.tcl \
	    > $(TOP_WORK)/picture.log 2>&1 || { tail -n 20 $(TOP_WORK)/picture.log; exit 1; }
