# Hand-off of both levels to the chip, and the check of the partition's timing views against its layout

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF

# Inputs: the final layouts and the partition's views, as the whole sign-off reads them. The top's
# chain report is the copy beside its final layout where there is one, else its placement's, and
# its digests name the partition files that its layout was made on.
HANDOFF_PORT_FINAL ?= $(PORT_BUILD)/final
HANDOFF_PORT_VIEWS ?= $(PORT_BUILD)/views
HANDOFF_TOP_FINAL ?= $(TOP_BUILD)/final
HANDOFF_TOP_CHAINS ?= $(firstword $(wildcard $(HANDOFF_TOP_FINAL)/scan_chains.txt) $(TOP_REPORTS)/scan_chains.txt)
HANDOFF_TOP_PLACE_DIGEST ?= $(TOP_BUILD)/place.sha
HANDOFF_TOP_FINAL_DIGEST ?= $(TOP_BUILD)/final.sha
HANDOFF_PORT_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_PORT_VIEWS)/eqm_port_%.lib)
HANDOFF_MACRO_LEFS = $(KIT_LEF)/fakeram7_256x256.lef $(KIT_LEF)/fakeram7_256x32.lef \
    $(KIT_LEF)/fakeregfile_128x64.lef $(HANDOFF_PORT_VIEWS)/eqm_port.lef

# Files of the hand-off as DEST:MADE_BY:SOURCE, where MADE_BY is the target that wrote the source
HANDOFF_ITEMS := \
    eqm_port/eqm_port.gds:final-port:$(HANDOFF_PORT_FINAL)/eqm_port.gds \
    eqm_port/eqm_port.lef:views-port:$(HANDOFF_PORT_VIEWS)/eqm_port.lef \
    $(foreach corner,$(HANDOFF_CORNERS),eqm_port/eqm_port_$(corner).lib:views-port:$(HANDOFF_PORT_VIEWS)/eqm_port_$(corner).lib) \
    eqm_port/eqm_port.v:final-port:$(HANDOFF_PORT_FINAL)/eqm_port.v \
    $(foreach corner,$(HANDOFF_CORNERS),eqm_port/eqm_port_$(corner).spef:final-port:$(HANDOFF_PORT_FINAL)/eqm_port_$(corner).spef) \
    $(foreach mode,func shift,eqm_port/eqm_port.$(mode).sdc:source:constraints/eqm_port.$(mode).sdc) \
    eqm_port/eqm_port_scan_chains.txt:place-port:$(HANDOFF_PORT_FINAL)/scan_chains.txt \
    eqm_port/eqm_port_hold_buffers.txt:handoff:$(HANDOFF_WORK)/cells/eqm_port_hold_buffers.txt \
    eqm_top/eqm_top.gds:final-top:$(HANDOFF_TOP_FINAL)/eqm_top.gds \
    eqm_top/eqm_top.lef:handoff:$(HANDOFF_WORK)/eqm_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),eqm_top/eqm_top_$(corner).lib:handoff:$(HANDOFF_WORK)/eqm_top_$(corner).lib) \
    eqm_top/eqm_top.v:final-top:$(HANDOFF_TOP_FINAL)/eqm_top.v \
    $(foreach corner,$(HANDOFF_CORNERS),eqm_top/eqm_top_$(corner).spef:final-top:$(HANDOFF_TOP_FINAL)/eqm_top_$(corner).spef) \
    $(foreach mode,func shift,eqm_top/eqm_top.$(mode).sdc:source:constraints/eqm_top.$(mode).sdc) \
    eqm_top/eqm_top_scan_chains.txt:place-top:$(HANDOFF_TOP_CHAINS) \
    eqm_top/eqm_top_hold_buffers.txt:handoff:$(HANDOFF_WORK)/cells/eqm_top_hold_buffers.txt

HANDOFF_COPIED := $(foreach item,$(HANDOFF_ITEMS),$(if $(findstring :handoff:,$(item)),,$(item)))

# Inputs that the hand-off reads without passing them on
HANDOFF_READ := $(HANDOFF_PORT_FINAL)/eqm_port.def $(HANDOFF_TOP_FINAL)/eqm_top.def \
    $(HANDOFF_TOP_PLACE_DIGEST) $(HANDOFF_TOP_FINAL_DIGEST)

.PHONY: handoff handoff-inputs check-views check-views-selftest
handoff handoff-inputs check-views check-views-selftest: THREADS = $(HANDOFF_THREADS)

# Every input, the agreement of the two levels and both chain reports, ahead of any session
handoff-inputs:
	python3 scripts/handoff_manifest.py inputs $(HANDOFF_COPIED) --files $(HANDOFF_READ)
	python3 scripts/handoff_manifest.py levels --top-place $(HANDOFF_TOP_PLACE_DIGEST) \
	    --top-final $(HANDOFF_TOP_FINAL_DIGEST) --port-gds $(HANDOFF_PORT_FINAL)/eqm_port.gds \
	    --port-views $(HANDOFF_PORT_VIEWS)/eqm_port.lef $(HANDOFF_PORT_LIBS)
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_scan.py $(HANDOFF_PORT_FINAL)/eqm_port.v $(HANDOFF_PORT_FINAL)/scan_chains.txt \
	    --top eqm_port --chains 16 > $(HANDOFF_WORK)/scan_eqm_port.log || { cat $(HANDOFF_WORK)/scan_eqm_port.log; exit 1; }
	python3 scripts/handoff_scan.py $(HANDOFF_TOP_FINAL)/eqm_top.v $(HANDOFF_TOP_CHAINS) \
	    --top eqm_top --chains 8 > $(HANDOFF_WORK)/scan_eqm_top.log || { cat $(HANDOFF_WORK)/scan_eqm_top.log; exit 1; }
	tail -qn 1 $(HANDOFF_WORK)/scan_eqm_port.log $(HANDOFF_WORK)/scan_eqm_top.log

# Timing views of the top, one corner a session, from constraints without the driving cells, since
# the chip's own cells drive these pins. The SS session also writes the abstract.
$(HANDOFF_WORK)/eqm_top.sdc: constraints/eqm_top.func.sdc
	mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

$(HANDOFF_WORK)/top_views.sha: FORCE | handoff-inputs
	$(call digest,$(HANDOFF_TOP_FINAL)/eqm_top.def $(HANDOFF_CORNERS:%=$(HANDOFF_TOP_FINAL)/eqm_top_%.spef) \
	    $(HANDOFF_MACRO_LEFS) $(HANDOFF_PORT_LIBS) constraints/eqm_top.func.sdc scripts/handoff_top_views.tcl)

$(HANDOFF_WORK)/eqm_top_%.lib: $(HANDOFF_WORK)/top_views.sha $(HANDOFF_WORK)/eqm_top.sdc
	VIEW_DEF=$(HANDOFF_TOP_FINAL)/eqm_top.def VIEW_LEFS="$(HANDOFF_MACRO_LEFS)" \
	    VIEW_PORT_LIB=$(HANDOFF_PORT_VIEWS)/eqm_port_$*.lib VIEW_SPEF=$(HANDOFF_TOP_FINAL)/eqm_top_$*.spef \
	    VIEW_SDC=$(HANDOFF_WORK)/eqm_top.sdc VIEW_CORNER=$* VIEW_LIB=$@.new \
	    VIEW_LEF=$(if $(filter SS,$*),$(HANDOFF_WORK)/eqm_top.lef) \
	    $(call pnr_script,scripts/handoff_top_views.tcl) > $(HANDOFF_WORK)/top_views_$*.log 2>&1 \
	    || { tail -n 40 $(HANDOFF_WORK)/top_views_$*.log; exit 1; }
	test -s $@.new || { echo "handoff: no timing view written at $*"; exit 1; }
	mv $@.new $@
	grep '^view' $(HANDOFF_WORK)/top_views_$*.log

$(HANDOFF_WORK)/eqm_top.lef: $(HANDOFF_WORK)/eqm_top_SS.lib
	test -s $@

# Hold buffers and delay cells of each level, with the own check's script and limits
HANDOFF_CELLS := $(HANDOFF_WORK)/cells
handoff: CHECKS = $(HANDOFF_CELLS)

handoff: handoff-inputs $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/eqm_top_%.lib) $(HANDOFF_WORK)/eqm_top.lef
	rm -rf $(HANDOFF_CELLS)
	mkdir -p $(HANDOFF_CELLS)
	$(call cells_level,eqm_port,$(HANDOFF_PORT_FINAL)/eqm_port.def,)
	$(call cells_level,eqm_top,$(HANDOFF_TOP_FINAL)/eqm_top.def,$(HANDOFF_MACRO_LEFS))
	for level in eqm_port eqm_top; do \
	    test -s $(HANDOFF_CELLS)/hold_$$level.txt || { tail -n 20 $(HANDOFF_CELLS)/cells_$$level.log; exit 1; }; \
	    { cat $(HANDOFF_CELLS)/hold_$$level.txt; grep -E '^(PASS|FAIL) hold_buffers' $(HANDOFF_CELLS)/cells_$$level.log; } \
	        > $(HANDOFF_CELLS)/$${level}_hold_buffers.txt; \
	    grep -E '^(PASS|FAIL) hold_buffers|^FAIL check_cells' $(HANDOFF_CELLS)/cells_$$level.log; \
	    test $$(grep -c '^PASS hold_buffers' $(HANDOFF_CELLS)/cells_$$level.log) -eq 3; \
	done
# Copies, then the manifest
	rm -rf $(HANDOFF)/eqm_port $(HANDOFF)/eqm_top $(HANDOFF)/MANIFEST.txt
	for entry in $(HANDOFF_ITEMS); do \
	    dest=$(HANDOFF)/$${entry%%:*}; source=$${entry##*:}; \
	    mkdir -p $$(dirname $$dest); cp $$source $$dest; \
	done
	python3 scripts/handoff_manifest.py write $(HANDOFF) $(HANDOFF_ITEMS)

# The partition's views against flat timing of its final netlist and SPEF at each corner. The flat
# session reads the functional constraints without their driving cells, as the views were written.
# The raw link resets are bounded in those constraints by set_max_delay to their synchronizers,
# an exception that no view carries, and the top bounds the same pins with its own; their arcs are
# listed and not compared.
CHECK_VIEWS := $(HANDOFF)/check_views
CHECK_VIEWS_TOLERANCE := 5.0
CHECK_VIEWS_UNCOMPARED := ilk_tx_rst_n ilk_rx_rst_n
CHECK_VIEWS_REASON := bounded by set_max_delay to its reset synchronizers, which the view does not carry

$(CHECK_VIEWS)/eqm_port.func.sdc: constraints/eqm_port.func.sdc
	mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

# $(call view_arcs,LIB,CORNER,DIR) plans, times and judges one view in DIR; the verdict is the
# last line of DIR/views_CORNER.rpt
define view_arcs
	mkdir -p $(3)
	rm -f $(3)/plan_$(2).tsv $(3)/flat_$(2).tsv $(3)/views_$(2).rpt
	python3 scripts/handoff_views.py plan $(1) $(3)/plan_$(2).tsv --uncompared $(CHECK_VIEWS_UNCOMPARED)
	ARCS_CORNER=$(2) ARCS_NETLIST=$(HANDOFF_PORT_FINAL)/eqm_port.v ARCS_SPEF=$(HANDOFF_PORT_FINAL)/eqm_port_$(2).spef \
	    ARCS_SDC=$(CHECK_VIEWS)/eqm_port.func.sdc ARCS_PLAN=$(3)/plan_$(2).tsv ARCS_OUT=$(3)/flat_$(2).tsv \
	    $(call pnr_script,scripts/handoff_arcs.tcl) > $(3)/arcs_$(2).log 2>&1 || true
	python3 scripts/handoff_views.py compare $(1) $(3)/plan_$(2).tsv $(3)/flat_$(2).tsv $(3)/views_$(2).rpt \
	    --corner $(2) --tolerance-ps $(CHECK_VIEWS_TOLERANCE) --uncompared $(CHECK_VIEWS_UNCOMPARED) \
	    --reason "$(CHECK_VIEWS_REASON)" > $(3)/compare_$(2).log 2>&1 || true
	test -s $(3)/views_$(2).rpt || { tail -n 5 $(3)/compare_$(2).log; echo "FAIL views/$(2): no verdict" > $(3)/views_$(2).rpt; }

endef

check-views: $(CHECK_VIEWS)/eqm_port.func.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call view_arcs,$(HANDOFF_PORT_VIEWS)/eqm_port_$(corner).lib,$(corner),$(CHECK_VIEWS)))
	tail -qn 1 $(HANDOFF_CORNERS:%=$(CHECK_VIEWS)/views_%.rpt) | tee $(CHECK_VIEWS)/views.rpt
	! grep -q '^FAIL' $(CHECK_VIEWS)/views.rpt

# Each bad view must fail the check at SS on the arcs named beside it: a copy with one
# clock-to-output table 25 ps late, a copy with one hold table 8 ps short, just past the tolerance,
# and the typical view judged as the slow one
CHECK_VIEWS_SELFTEST := $(CHECK_VIEWS)/selftest
CHECK_VIEWS_CASES := late:'off: late tx_data\[5\] (ilk_tx_clk, rise' hold:'off: hold xoff_calendar\[3\] (ilk_rx_clk, fall' \
    typical:'off: '
check-views-selftest: $(CHECK_VIEWS)/eqm_port.func.sdc
	rm -rf $(CHECK_VIEWS_SELFTEST)
	mkdir -p $(CHECK_VIEWS_SELFTEST)/late $(CHECK_VIEWS_SELFTEST)/hold $(CHECK_VIEWS_SELFTEST)/typical
	python3 scripts/handoff_views.py edit $(HANDOFF_PORT_VIEWS)/eqm_port_SS.lib $(CHECK_VIEWS_SELFTEST)/late/eqm_port_SS.lib \
	    --pin 'tx_data[5]' --kind late --edge rise --add-ps 25
	python3 scripts/handoff_views.py edit $(HANDOFF_PORT_VIEWS)/eqm_port_SS.lib $(CHECK_VIEWS_SELFTEST)/hold/eqm_port_SS.lib \
	    --pin 'xoff_calendar[3]' --kind hold --edge fall --add-ps -8
	cp $(HANDOFF_PORT_VIEWS)/eqm_port_TT.lib $(CHECK_VIEWS_SELFTEST)/typical/eqm_port_SS.lib
	$(foreach case,late hold typical,$(call view_arcs,$(CHECK_VIEWS_SELFTEST)/$(case)/eqm_port_SS.lib,SS,$(CHECK_VIEWS_SELFTEST)/$(case)))
	status=0; \
	for entry in $(CHECK_VIEWS_CASES); do \
	    case=$${entry%%:*}; pattern=$${entry#*:}; report=$(CHECK_VIEWS_SELFTEST)/$$case/views_SS.rpt; \
	    if tail -n 1 $$report | grep -q '^FAIL views/SS:' && grep -q "^  $$pattern" $$report; then \
	        echo "check-views-selftest: $$case view fails as expected: $$(tail -n 1 $$report)"; \
	    else \
	        echo "check-views-selftest: $$case view did not fail on its arcs: $$(tail -n 1 $$report)"; status=1; \
	    fi; \
	done; \
	exit $$status

# Each bad input must stop the hand-off with the verdict named beside it, where its good twin
# passes: a partition chain report with two neighbours of chain 3 swapped, a layout digest that
# names another slow view of the partition, and an input that is not there. The good digests are
# written from the partition files themselves.
HANDOFF_SELFTEST := $(HANDOFF)/selftest
OTHER_DIGEST := 0000000000000000000000000000000000000000000000000000000000000000
.PHONY: handoff-selftest
handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	awk 'BEGIN { FS = OFS = "\t" } $$1 == 3 && $$2 == 10 { kept = $$0; next } \
	    $$1 == 3 && $$2 == 11 { split(kept, earlier, "\t"); swapped = $$4; $$4 = earlier[4]; \
	        print earlier[1], earlier[2], earlier[3], swapped; print; next } { print }' \
	    $(HANDOFF_PORT_FINAL)/scan_chains.txt > $(HANDOFF_SELFTEST)/scan_chains_swapped.txt
	sha256sum $(HANDOFF_PORT_VIEWS)/eqm_port.lef $(HANDOFF_PORT_LIBS) > $(HANDOFF_SELFTEST)/place_good.sha
	sha256sum $(HANDOFF_PORT_FINAL)/eqm_port.gds > $(HANDOFF_SELFTEST)/final_good.sha
	sed 's/^[0-9a-f]\{64\}\(  .*\/eqm_port_SS\.lib\)$$/$(OTHER_DIGEST)\1/' $(HANDOFF_SELFTEST)/place_good.sha \
	    > $(HANDOFF_SELFTEST)/place_other_view.sha
	status=0; \
	run() { name=$$1; pattern=$$2; shift 2; \
	    if "$$@" > $(HANDOFF_SELFTEST)/$$name.log 2>&1; then \
	        echo "handoff-selftest: $$name passed"; status=1; \
	    elif grep -q "$$pattern" $(HANDOFF_SELFTEST)/$$name.log; then \
	        echo "handoff-selftest: $$name fails as expected: $$(grep "$$pattern" $(HANDOFF_SELFTEST)/$$name.log | tail -n 1)"; \
	    else \
	        echo "handoff-selftest: $$name did not fail on $$pattern"; tail -n 5 $(HANDOFF_SELFTEST)/$$name.log; status=1; \
	    fi; }; \
	good() { name=$$1; shift; \
	    if "$$@" > $(HANDOFF_SELFTEST)/$$name.log 2>&1; then echo "handoff-selftest: $$name passes"; \
	    else echo "handoff-selftest: $$name fails, so its bad twin shows nothing"; tail -n 3 $(HANDOFF_SELFTEST)/$$name.log; status=1; fi; }; \
	good scan_chains python3 scripts/handoff_scan.py \
	    $(HANDOFF_PORT_FINAL)/eqm_port.v $(HANDOFF_PORT_FINAL)/scan_chains.txt --top eqm_port --chains 16; \
	run scan_chains_swapped '^FAIL scan_report/eqm_port: 15 of 16' python3 scripts/handoff_scan.py \
	    $(HANDOFF_PORT_FINAL)/eqm_port.v $(HANDOFF_SELFTEST)/scan_chains_swapped.txt --top eqm_port --chains 16; \
	good place python3 scripts/handoff_manifest.py levels --top-place $(HANDOFF_SELFTEST)/place_good.sha \
	    --top-final $(HANDOFF_SELFTEST)/final_good.sha --port-gds $(HANDOFF_PORT_FINAL)/eqm_port.gds \
	    --port-views $(HANDOFF_PORT_VIEWS)/eqm_port.lef $(HANDOFF_PORT_LIBS); \
	run place_other_view '^FAIL handoff: .* (1 of 5 differ)' python3 scripts/handoff_manifest.py levels \
	    --top-place $(HANDOFF_SELFTEST)/place_other_view.sha --top-final $(HANDOFF_SELFTEST)/final_good.sha \
	    --port-gds $(HANDOFF_PORT_FINAL)/eqm_port.gds --port-views $(HANDOFF_PORT_VIEWS)/eqm_port.lef $(HANDOFF_PORT_LIBS); \
	run missing_input '^FAIL handoff: 1 inputs missing' python3 scripts/handoff_manifest.py inputs \
	    --files $(HANDOFF_SELFTEST)/absent.def; \
	exit $$status
