# Hold cells of both routed levels by the hold check that they serve
# One timing session a level, mode and corner, then one table a level. The sessions are independent,
# so make -j runs them side by side: make -j 6 hold-classes keeps to 12 threads at HOLD_THREADS=2.
# HOLD_BUILD names another build folder of the same layout, such as a release's, and HOLD_CONSTRAINTS
# the constraints that it was built with, where they differ from the working tree's.

HOLD_BUILD ?= $(BUILD)
HOLD_OUT ?= $(BUILD)/checks/hold
HOLD_THREADS ?= 2
HOLD_PORT_DEF ?= $(HOLD_BUILD)/eqm_port/final/eqm_port.def
HOLD_PORT_SPEF ?= $(HOLD_BUILD)/eqm_port/final/eqm_port_CORNER.spef
HOLD_PORT_CHAINS ?= $(HOLD_BUILD)/eqm_port/final/scan_chains.txt
HOLD_TOP_DEF ?= $(HOLD_BUILD)/eqm_top/final/eqm_top.def
HOLD_TOP_SPEF ?= $(HOLD_BUILD)/eqm_top/final/eqm_top_CORNER.spef
HOLD_TOP_CHAINS ?= $(HOLD_BUILD)/eqm_top/final/scan_chains.txt
HOLD_VIEWS ?= $(HOLD_BUILD)/eqm_port/views
HOLD_CONSTRAINTS ?= constraints
# 1 for the shift sessions' diagnostic with the clock gates open (see scripts/hold_classes.tcl)
HOLD_OPEN_GATES ?=
HOLD_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

# Margins of the routed repair, against which a hold cell counts as needed for the margin only. The
# partition's ECO repairs func to ECO_HOLD_MARGIN and shift to 5 ps (its port_eco calls), the top's
# ECO func to its EQM_ECO_HOLD_MARGIN and shift to its HOLD_SLACK_MARGIN.
HOLD_PORT_MARGINS := --margin func=$(patsubst ECO_HOLD_MARGIN=%,%,$(filter ECO_HOLD_MARGIN=%,$(ECO_MARGINS))) --margin shift=5
HOLD_TOP_FUNC_MARGIN := $(shell sed -n 's/^export EQM_ECO_HOLD_MARGIN = //p' flow/eqm_top/config.mk)
HOLD_TOP_SHIFT_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/eqm_top/config.mk)
HOLD_TOP_MARGINS := --margin func=$(HOLD_TOP_FUNC_MARGIN) --margin shift=$(HOLD_TOP_SHIFT_MARGIN)

# $(call hold_session,LEVEL,VARIABLES) for the session file $@ of stem MODE_CORNER. A session that
# fails leaves no file, and the merge then fails on it.
define hold_session
	@mkdir -p $(@D)
	@rm -f $@
	@HOLD_LEVEL=$(1) HOLD_MODE=$(word 1,$(subst _, ,$*)) HOLD_CORNER=$(word 2,$(subst _, ,$*)) \
	HOLD_DEF=$(HOLD_$(2)_DEF) HOLD_SPEF=$(subst CORNER,$(word 2,$(subst _, ,$*)),$(HOLD_$(2)_SPEF)) \
	HOLD_VIEWS=$(HOLD_VIEWS) HOLD_CONSTRAINTS=$(HOLD_CONSTRAINTS) HOLD_OPEN_GATES=$(HOLD_OPEN_GATES) HOLD_TSV=$@ FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -no_splash -threads $(HOLD_THREADS) scripts/hold_classes.tcl > $(@:.tsv=.log) 2>&1 \
	    || { grep -h '^FAIL\|^Error' $(@:.tsv=.log) || tail -n 5 $(@:.tsv=.log); }
	@grep -h '^hold_classes:' $(@:.tsv=.log) || echo "hold-classes: no $@, see $(@:.tsv=.log)"
endef

$(HOLD_OUT)/sessions/eqm_port_%.tsv: FORCE
	$(call hold_session,eqm_port,PORT)

$(HOLD_OUT)/sessions/eqm_top_%.tsv: FORCE
	$(call hold_session,eqm_top,TOP)

# Merge of a level's six sessions into its table (LEVEL.rst) and one line a hold cell (LEVEL.tsv)
.PHONY: hold-classes hold-classes-port hold-classes-top hold-classes-selftest
hold-classes: hold-classes-port hold-classes-top

hold-classes-port: $(HOLD_SESSIONS:%=$(HOLD_OUT)/sessions/eqm_port_%.tsv)
	python3 scripts/hold_classes.py --level eqm_port --chains $(HOLD_PORT_CHAINS) $(HOLD_PORT_MARGINS) \
	    --out $(HOLD_OUT)/eqm_port $(HOLD_SESSIONS:%=$(HOLD_OUT)/sessions/eqm_port_%.tsv)

hold-classes-top: $(HOLD_SESSIONS:%=$(HOLD_OUT)/sessions/eqm_top_%.tsv)
	python3 scripts/hold_classes.py --level eqm_top --chains $(HOLD_TOP_CHAINS) $(HOLD_TOP_MARGINS) \
	    --out $(HOLD_OUT)/eqm_top $(HOLD_SESSIONS:%=$(HOLD_OUT)/sessions/eqm_top_%.tsv)

# The bad sessions must fail the merge on a hold cell with no served endpoint and on a session
# without its closing line
HOLD_CASE := tests/cases/hold_sessions_unserved.tsv
hold-classes-selftest:
	mkdir -p $(HOLD_OUT)/selftest
	@log=$(HOLD_OUT)/selftest/case.log; \
	if python3 scripts/hold_classes.py --level eqm_port $(HOLD_PORT_MARGINS) --out $(HOLD_OUT)/selftest/case \
	    $(HOLD_CASE) > $$log 2>&1; then \
	    echo "hold-classes-selftest: $(HOLD_CASE) passed the merge"; exit 1; \
	fi; \
	grep '^FAIL' $$log; \
	grep -q '^FAIL no served endpoint: 1: hold_unserved$$' $$log \
	    || { echo "hold-classes-selftest: no failure on the unserved hold cell"; exit 1; }; \
	grep -q '^FAIL session truncated: 1: eqm_port shift FF in ' $$log \
	    || { echo "hold-classes-selftest: no failure on the open session"; exit 1; }; \
	echo "hold-classes-selftest: $(HOLD_CASE) fails the merge as expected"
