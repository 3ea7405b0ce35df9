# Reset testbench of eqm_top: every run with the simulator, its self-test on a faulty RTL copy, and
# runs of either bench on another RTL tree

RESET_BENCH := $(BUILD)/reset_bench
RESET_RUNS := alone minimum xoff_sweep tx_sweep register_sweep closing_sweep tx_reset_order
RESET_BENCH_FILES := tb/eqm_model_pkg.sv tb/eqm_stim_pkg.sv tb/reset/eqm_reset_tb.sv
# make reset-bench RESET_RTL=DIR runs the bench on the RTL tree in DIR
RESET_RTL ?= rtl

# $(call reset_files,RTL_DIR,LIST) writes the bench's source list with the RTL taken from RTL_DIR
reset_files = { python3 scripts/bench_files.py designs/eqm_top.json signoff/eqm_top.toml \
    | grep -v '^tb/' | sed "s|^rtl/|$(1)/|"; printf '%s\n' $(RESET_BENCH_FILES); } > $(2)

# $(call reset_run,DIR,RUN) runs one run into DIR/RUN.log and passes only on a last line of BENCH PASS
define reset_run
	$(SIM) -f $(1)/files.f --top eqm_reset_tb --timescale 1ns/1ps +test=$(2) > $(1)/$(2).log 2>&1 \
	    && tail -n 1 $(1)/$(2).log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)/$(2).log
endef

# Every run goes ahead even when an earlier one fails, and the target fails at the end if any did
.PHONY: reset-bench reset-late reset-bench-selftest
reset-bench:
	rm -rf $(RESET_BENCH)/runs
	mkdir -p $(RESET_BENCH)/runs
	$(call reset_files,$(RESET_RTL),$(RESET_BENCH)/runs/files.f)
	status=0; \
	for run in $(RESET_RUNS); do \
	    start=$$(date +%s%N); \
	    if $(call reset_run,$(RESET_BENCH)/runs,$$run); then verdict=pass; else verdict=FAIL; status=1; fi; \
	    elapsed=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    echo "reset-bench: $$run $$verdict in $$((elapsed / 10)).$$((elapsed % 10)) s"; \
	    grep -h '^FIGURE' $(RESET_BENCH)/runs/$$run.log || true; \
	    [ $$verdict = pass ] || grep -h -m 5 'BENCH FAIL' $(RESET_BENCH)/runs/$$run.log || true; \
	done; \
	$(MAKE) --no-print-directory reset-late || status=1; \
	exit $$status

# Power-up runs with one link clock held low until the block has run for a while, each from its own
# random start state of eqm_top, drawn from the run's seed. They go side by side, LATE_JOBS at a
# time with one simulator thread each. One run again: make reset-late LATE_CLOCKS=tx3 LATE_SEEDS=7
LATE_CLOCKS := tx0 tx1 tx2 tx3 rx0 rx1 rx2 rx3
LATE_SEEDS := $(shell seq 1 16)
LATE_JOBS ?= 8
RESET_LATE := $(RESET_BENCH)/late
LATE_VERDICTS := $(foreach clock,$(LATE_CLOCKS),$(foreach seed,$(LATE_SEEDS),$(RESET_LATE)/$(clock)_$(seed).verdict))

reset-late:
	rm -rf $(RESET_LATE)
	mkdir -p $(RESET_LATE)
	$(call reset_files,$(RESET_RTL),$(RESET_LATE)/files.f)
	@echo "reset-bench: $(words $(LATE_VERDICTS)) late clock runs, $(LATE_JOBS) at a time"; \
	start=$$(date +%s%N); \
	$(MAKE) --no-print-directory -s -j $(LATE_JOBS) SIM_THREADS=1 $(LATE_VERDICTS); \
	elapsed=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	failed=$$({ grep -l FAIL $(LATE_VERDICTS) || true; } | sed 's|.*/||; s|\.verdict$$||'); \
	echo "reset-bench: $(words $(LATE_VERDICTS)) late clock runs, $$(echo $$failed | wc -w) failed, in $$((elapsed / 10)).$$((elapsed % 10)) s"; \
	for run in $$failed; do \
	    echo "reset-bench: late_$${run%_*} FAIL from start state $${run#*_} (make reset-late LATE_CLOCKS=$${run%_*} LATE_SEEDS=$${run#*_})"; \
	    grep -h -m 5 'BENCH FAIL' $(RESET_LATE)/$$run.log || echo "    the simulator failed the run: $(RESET_LATE)/$$run.log"; \
	done; \
	[ -z "$$failed" ]

# The seed is the bench's and the start state's, and a failing run only writes FAIL
$(RESET_LATE)/%.verdict:
	clock=$(word 1,$(subst _, ,$*)); seed=$(word 2,$(subst _, ,$*)); \
	if $(SIM) -f $(@D)/files.f --top eqm_reset_tb --timescale 1ns/1ps $(call SIM_RANDOM_START,$$seed,eqm_top) \
	        +test=late_$$clock +seed=$$seed > $(@D)/$*.log 2>&1 \
	    && tail -n 1 $(@D)/$*.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(@D)/$*.log; then \
	    echo pass > $@; else echo FAIL > $@; fi

# The self-test's cases run in bench-selftest's loop, with the patched RTL copy in the build folder.
# The tx_reset and tx_reset_order cases each break one rule of the link output after a TX reset.
RESET_SELFTEST_CASES := reset:reset_xoff_request_kept:xoff_sweep:BENCH.FAIL \
    reset:closing_on_read_hold:tx_reset_order:before.the.link.side.has.left.its.reset \
    main:closing_highest_first:tx_reset:before.the.one.on.channel \
    main:closing_no_gap:tx_reset:not.followed.by.an.idle.line \
    main:closing_end_crc:tx_reset:has.CRC24 \
    main:continuation_sop_kept:tx_reset:SOP.0.on.channel \
    main:record_cleared_by_tx_reset:tx_reset:before.the.closing.bursts
reset-bench-selftest:
	$(MAKE) --no-print-directory bench-selftest BENCH_SELFTEST_CASES="$(RESET_SELFTEST_CASES)"

# $(call main_files,RTL_DIR,LIST) writes the top-level bench's source list with the RTL from RTL_DIR
main_files = python3 scripts/bench_files.py designs/eqm_top.json signoff/eqm_top.toml | sed "s|^rtl/|$(1)/|" > $(2)

# One run of the top-level bench on another RTL tree, such as a release's, with more plusargs if
# given: make sim-rtl SIM_RTL=DIR TEST=run SIM_PLUSARGS=+case=name
SIM_RTL ?= rtl
SIM_PLUSARGS ?=
.PHONY: sim-rtl
sim-rtl:
	mkdir -p $(SIM_BUILD)/other_rtl
	$(call main_files,$(SIM_RTL),$(SIM_BUILD)/other_rtl/files.f)
	$(SIM) -f $(SIM_BUILD)/other_rtl/files.f --top eqm_tb --timescale 1ns/1ps +test=$(TEST) +seed=$(SEED) \
	    $(SIM_PLUSARGS) 2>&1 | tee $(SIM_BUILD)/other_rtl/$(TEST)_$(SEED).log
	@# The testbench ends with $$finish(0) on a failing run too, so the verdict line decides
	grep -qx 'BENCH PASS' $(SIM_BUILD)/other_rtl/$(TEST)_$(SEED).log
