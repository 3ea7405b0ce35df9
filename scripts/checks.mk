# Own checks of the routed levels: timing across the hierarchy, clock trees, cell shares and floorplan

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 2
KIT_LEF := $(PLATFORM_DIR)/lef
TOP_MACRO_LEFS := $(KIT_LEF)/fakeram7_256x256.lef $(KIT_LEF)/fakeram7_256x32.lef $(KIT_LEF)/fakeregfile_128x64.lef \
    $(PORT_BUILD)/views/eqm_port.lef

# Flat timing reads each level's final netlist and parasitics as the whole sign-off runs write them.
# CORNER in a parasitics path stands for SS, TT or FF. The flows' own outputs can stand in:
#   make check-flat FLAT_TOP_NETLIST=build/eqm_top/final/eqm_top.v \
#       FLAT_TOP_SPEF=build/eqm_top/final/eqm_top_CORNER.spef (and the same for the partition)
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/eqm_top/layout/final.v
FLAT_PORT_NETLIST ?= $(BUILD)/signoff/eqm_port/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/eqm_top/parasitics/CORNER.spef
FLAT_PORT_SPEF ?= $(BUILD)/signoff/eqm_port/parasitics/CORNER.spef
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF

# Final layouts for the cell shares and the floorplan
CHECK_PORT_DEF ?= $(PORT_BUILD)/final/eqm_port.def
CHECK_TOP_DEF ?= $(TOP_BUILD)/final/eqm_top.def

# $(call flat_session,MODE,CORNER,ITEMS,LOG,SDC): one session of the flat view. A session that stops
# without its closing line has not judged its items, and counts as failed.
define flat_session
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_ITEMS="$(3)" FLAT_SDC=$(5) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) FLAT_PORT_SPEF=$(subst CORNER,$(2),$(FLAT_PORT_SPEF)) \
	    $(call pnr_script,scripts/check_flat.tcl) > $(4) 2>&1 || true
	@grep -q '^check_flat: $(1) $(2), 0 failed' $(4) || grep -q '^check_flat: $(1) $(2), [1-9]' $(4) \
	    || echo "FAIL check_flat/$(1)/$(2): the session ended early, see $(4)" >> $(4)

endef

# $(call collect,LOGS,REPORT): the verdict lines of the logs, failing on any FAIL
define collect
	@grep -hE '^(PASS|FAIL|NONE) |^  (setup|hold|budget) ' $(1) > $(2) || true
	@grep -hE '^(PASS|FAIL|NONE) ' $(1) | cut -c1-200
	@test -s $(2) || { echo "$(2): no verdict lines"; exit 1; }
	@! grep -q '^FAIL' $(2)
endef

.PHONY: checks check-flat check-clocks check-cells check-floorplan checks-selftest
check-flat check-clocks check-cells check-floorplan checks checks-selftest: THREADS = $(CHECK_THREADS)

# Setup and hold of both modes at every corner, the worst paths across a partition's boundary, and
# in the functional mode the partition's hold budgets on its core_clk inputs
check-flat:
	mkdir -p $(CHECKS)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_session,$(mode),$(corner),timing,$(CHECKS)/flat_$(mode)_$(corner).log,constraints/eqm_top.$(mode).sdc)))
	$(call collect,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_$(mode)_$(corner).log)),$(CHECKS)/flat.rpt)

# Insertion and skew of every clock at each corner in the functional mode, and the clock-path slew
# limit, where the constraints set one, in both modes
check-clocks:
	mkdir -p $(CHECKS)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_session,$(mode),$(corner),$(if $(filter func,$(mode)),clocks) slew,$(CHECKS)/clocks_$(mode)_$(corner).log,constraints/eqm_top.$(mode).sdc)))
	$(call collect,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/clocks_$(mode)_$(corner).log)),$(CHECKS)/clocks.rpt)

# Hold buffers and delay cells per level and corner (the hand-off's hold-buffer report) and SLVT cells
# $(call cells_level,LEVEL,DEF,LEFS)
define cells_level
	@CELLS_LEVEL=$(1) CELLS_DEF=$(2) CELLS_LEFS="$(3)" CELLS_TABLE=$(CHECKS)/hold_$(1).txt \
	    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_cells.tcl > $(CHECKS)/cells_$(1).log 2>&1 || true
	@grep -q '^check_cells: $(1), ' $(CHECKS)/cells_$(1).log \
	    || echo "FAIL check_cells/$(1): the session ended early, see $(CHECKS)/cells_$(1).log" >> $(CHECKS)/cells_$(1).log

endef
check-cells:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/hold_eqm_port.txt $(CHECKS)/hold_eqm_top.txt
	$(call cells_level,eqm_port,$(CHECK_PORT_DEF),)
	$(call cells_level,eqm_top,$(CHECK_TOP_DEF),$(TOP_MACRO_LEFS))
	{ echo "Hold buffers and delay cells as a share of each level's cell area"; echo; \
	    for level in eqm_port eqm_top; do \
	        cat $(CHECKS)/hold_$$level.txt 2>/dev/null || echo "$$level: no table, the check did not run"; \
	        grep -hE '^(PASS|FAIL) (hold_buffers|check_cells)' $(CHECKS)/cells_$$level.log; echo; \
	    done; } > $(CHECKS)/hold_buffers.rpt
	$(call collect,$(CHECKS)/cells_eqm_port.log $(CHECKS)/cells_eqm_top.log,$(CHECKS)/cells.rpt)

# Floorplan and scan targets of both final layouts
# $(call floorplan_level,LEVEL,DEF,LEFS)
define floorplan_level
	@CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_LEVEL=$(1) CHECK_CONFIG=flow/$(1)/config.mk CHECK_NETLIST=$(PORT_NET) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(CHECKS)/floorplan_$(1).log 2>&1 || true
	@grep -q '^check_floorplan: [0-9]* items, ' $(CHECKS)/floorplan_$(1).log \
	    || echo "FAIL check_floorplan/$(1): the check did not finish, see $(CHECKS)/floorplan_$(1).log" >> $(CHECKS)/floorplan_$(1).log

endef
check-floorplan:
	mkdir -p $(CHECKS)
	$(call floorplan_level,eqm_port,$(CHECK_PORT_DEF),)
	$(call floorplan_level,eqm_top,$(CHECK_TOP_DEF),$(TOP_MACRO_LEFS))
	$(call collect,$(CHECKS)/floorplan_eqm_port.log $(CHECKS)/floorplan_eqm_top.log,$(CHECKS)/floorplan.rpt)

# The shift mode's false paths to the scan flops' D pins, proved at each level with its own SDC
# $(call scan_d_level,LEVEL,NETLISTS,SDC,LOG)
define scan_d_level
	@SCAN_D_LEVEL=$(1) SCAN_D_NETLISTS="$(2)" SCAN_D_SDC=$(3) \
	    $(call pnr_script,scripts/check_scan_d.tcl) > $(4) 2>&1 || true
	@grep -q '^check_scan_d: $(1), ' $(4) || echo "FAIL check_scan_d/$(1): the check did not finish, see $(4)" >> $(4)

endef
.PHONY: check-scan-d
check-scan-d: THREADS = $(CHECK_THREADS)
check-scan-d:
	mkdir -p $(CHECKS)
	$(call scan_d_level,eqm_port,$(FLAT_PORT_NETLIST),constraints/eqm_port.shift.sdc,$(CHECKS)/scan_d_eqm_port.log)
	$(call scan_d_level,eqm_top,$(FLAT_TOP_NETLIST) $(FLAT_PORT_NETLIST),constraints/eqm_top.shift.sdc,$(CHECKS)/scan_d_eqm_top.log)
	$(call collect,$(CHECKS)/scan_d_eqm_port.log $(CHECKS)/scan_d_eqm_top.log,$(CHECKS)/scan_d.rpt)

# The tester budgets of the top's link ports in shift, against each port's own link clock, one
# corner a session on the top as the sign-off reads it
LINK_PORT_VIEWS ?= $(PORT_BUILD)/views
# $(call link_session,CORNER,SDC,LOG)
define link_session
	@LINK_CORNER=$(1) LINK_SDC=$(2) LINK_WORK=$(CHECKS) LINK_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	LINK_TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) LINK_PORT_VIEWS=$(LINK_PORT_VIEWS) \
	    $(call pnr_script,scripts/check_link_ports.tcl) > $(3) 2>&1 || true
	@grep -q '^check_link_ports: $(1), ' $(3) || echo "FAIL check_link_ports/$(1): the session ended early, see $(3)" >> $(3)

endef
.PHONY: check-link-ports
check-link-ports: THREADS = $(CHECK_THREADS)
check-link-ports:
	mkdir -p $(CHECKS)
	$(foreach corner,$(FLAT_CORNERS),$(call link_session,$(corner),constraints/eqm_top.shift.sdc,$(CHECKS)/link_ports_$(corner).log))
	$(call collect,$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/link_ports_$(corner).log),$(CHECKS)/link_ports.rpt)

# Every check runs, and the target fails afterwards if any of them failed
checks:
	status=0; \
	for target in check-flat check-clocks check-cells check-floorplan check-scan-d check-link-ports; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Power of each level by cell class, from the instance table of the sign-off's power check and the
# layout that it read. The top also counts what the sign-off adds beyond its table: the memories'
# stated power and each partition at its own run's power.
POWER_SIGNOFF ?= $(BUILD)/signoff
.PHONY: power-classes
power-classes:
	mkdir -p $(CHECKS)
	echo "Power by cell class of the sign-off runs in $(POWER_SIGNOFF)" > $(CHECKS)/power_classes.rpt
	for level in eqm_port eqm_top; do \
	    echo >> $(CHECKS)/power_classes.rpt; \
	    python3 scripts/power_classes.py $$level $(POWER_SIGNOFF)/$$level >> $(CHECKS)/power_classes.rpt \
	        || { tail -n 1 $(CHECKS)/power_classes.rpt; exit 1; }; \
	done
	grep -E '^(eqm_|level )' $(CHECKS)/power_classes.rpt

# Each bad input must fail its check on the item named beside it. A case is
# NAME:ITEM:KIND, where KIND tells which check reads tests/cases/NAME.
SELFTEST := $(CHECKS)/selftest
CHECKS_CASES := cells_hold_heavy.def:hold_buffers/eqm_port/SS:cells cells_slvt_heavy.def:slvt/eqm_port:cells \
    top_config_wide_gap.mk:outline:floorplan eqm_top.func.hold_break.sdc:hold/func/SS:flat \
    eqm_top.func.late_clock.sdc:insertion/core_clk/SS:flat eqm_top.func.slew_limit.sdc:clock_slew/func/SS:flat \
    eqm_port.shift.scan_en_low.sdc:scan_d/eqm_port:scan_d eqm_top.shift.link_short.sdc:link_budget/ilk_rx_clk0/SS:link \
    power_no_class.tsv:unclassified/eqm_port:power eqm_port.func.rdata_budget.sdc:input_budget/func/SS:budget
checks-selftest:
	mkdir -p $(SELFTEST)
	@status=0; \
	for entry in $(CHECKS_CASES); do \
	    case=$${entry%%:*}; rest=$${entry#*:}; item=$${rest%:*}; kind=$${rest##*:}; log=$(SELFTEST)/$$case.log; \
	    if [ $$kind = cells ]; then \
	        CELLS_LEVEL=eqm_port CELLS_DEF=tests/cases/$$case CELLS_LEFS= CELLS_TABLE=$(SELFTEST)/$$case.txt \
	            openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_cells.tcl > $$log 2>&1 || true; \
	    elif [ $$kind = scan_d ]; then \
	        SCAN_D_LEVEL=eqm_port SCAN_D_NETLISTS=$(FLAT_PORT_NETLIST) SCAN_D_SDC=tests/cases/$$case \
	            $(call pnr_script,scripts/check_scan_d.tcl) > $$log 2>&1 || true; \
	    elif [ $$kind = link ]; then \
	        LINK_CORNER=SS LINK_SDC=tests/cases/$$case LINK_WORK=$(SELFTEST) LINK_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	        LINK_TOP_SPEF=$(subst CORNER,SS,$(FLAT_TOP_SPEF)) LINK_PORT_VIEWS=$(LINK_PORT_VIEWS) \
	            $(call pnr_script,scripts/check_link_ports.tcl) > $$log 2>&1 || true; \
	    elif [ $$kind = budget ]; then \
	        FLAT_MODE=func FLAT_CORNER=SS FLAT_ITEMS=timing FLAT_SDC=constraints/eqm_top.func.sdc FLAT_PORT_SDC=tests/cases/$$case \
	        FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	        FLAT_TOP_SPEF=$(subst CORNER,SS,$(FLAT_TOP_SPEF)) FLAT_PORT_SPEF=$(subst CORNER,SS,$(FLAT_PORT_SPEF)) \
	            $(call pnr_script,scripts/check_flat.tcl) > $$log 2>&1 || true; \
	    elif [ $$kind = power ]; then \
	        python3 scripts/power_classes.py eqm_port $(POWER_SIGNOFF)/eqm_port --table tests/cases/$$case > $$log 2>&1 || true; \
	    elif [ $$kind = floorplan ]; then \
	        CHECK_DEF=$(CHECK_TOP_DEF) CHECK_LEFS="$(TOP_MACRO_LEFS)" CHECK_LEVEL=eqm_top CHECK_CONFIG=tests/cases/$$case \
	            openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $$log 2>&1 || true; \
	    else \
	        FLAT_MODE=func FLAT_CORNER=SS FLAT_ITEMS="timing clocks slew" FLAT_SDC=tests/cases/$$case \
	        FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	        FLAT_TOP_SPEF=$(subst CORNER,SS,$(FLAT_TOP_SPEF)) FLAT_PORT_SPEF=$(subst CORNER,SS,$(FLAT_PORT_SPEF)) \
	            $(call pnr_script,scripts/check_flat.tcl) > $$log 2>&1 || true; \
	    fi; \
	    if grep -q "^FAIL $$item:" $$log; then \
	        echo "checks-selftest: $$case fails on $$item as expected"; \
	    else \
	        echo "checks-selftest: $$case did not fail on $$item"; status=1; \
	    fi; \
	done; \
	exit $$status

# Figures of the routed top for the design review: each link bank's return and each data bank's
# read at SS and FF, the pass-through's setup and hold, and the spine's M7 tracks at ten heights.
# It reads the layout and parasitics of the top's last whole sign-off run.
REVIEW_TOP_RUN ?= $(BUILD)/signoff/eqm_top
.PHONY: review-top
review-top: THREADS = $(CHECK_THREADS)
review-top:
	mkdir -p $(CHECKS)
	for corner in SS FF; do \
	    REVIEW_CORNER=$$corner REVIEW_ODB=$(REVIEW_TOP_RUN)/layout/final.odb \
	    REVIEW_SPEF=$(REVIEW_TOP_RUN)/parasitics/$$corner.spef PORT_VIEWS=$(PORT_BUILD)/views \
	        openroad -exit -no_init -no_splash -threads $(THREADS) scripts/review_top.tcl > $(CHECKS)/review_$$corner.log 2>&1; \
	    test $$(grep -c '^REVIEW ' $(CHECKS)/review_$$corner.log) -eq 20 \
	        && ! grep -q '^REVIEW .* none$$' $(CHECKS)/review_$$corner.log \
	        || { tail -n 20 $(CHECKS)/review_$$corner.log; exit 1; }; \
	    grep '^REVIEW ' $(CHECKS)/review_$$corner.log | sed "s/^REVIEW/$$corner/"; \
	done
	python3 scripts/spine_tracks.py $(REVIEW_TOP_RUN)/layout/final.def \
	    $$(grep '^SPINE ' $(CHECKS)/review_SS.log | cut -d' ' -f2-4)
