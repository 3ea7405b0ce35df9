# Reset testbench of eqm_top: every run with the simulator, and its self-test on a faulty RTL copy

RESET_BENCH := $(BUILD)/reset_bench
RESET_RUNS := alone minimum xoff_sweep tx_sweep register_sweep
RESET_BENCH_FILES := tb/eqm_model_pkg.sv tb/eqm_stim_pkg.sv tb/reset/eqm_reset_tb.sv

# $(call reset_files,RTL_DIR,LIST) writes the bench's source list with the RTL taken from RTL_DIR
reset_files = { python3 scripts/bench_files.py designs/eqm_top.json signoff/eqm_top.toml \
    | grep -v '^tb/' | sed "s|^rtl/|$(1)/|"; printf '%s\n' $(RESET_BENCH_FILES); } > $(2)

# $(call reset_run,DIR,RUN) runs one run into DIR/RUN.log and passes only on a last line of BENCH PASS
define reset_run
	$(SIM) -f $(1)/files.f --top eqm_reset_tb --timescale 1ns/1ps +test=$(2) > $(1)/$(2).log 2>&1 \
	    && tail -n 1 $(1)/$(2).log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)/$(2).log
endef

# Every run goes ahead even when an earlier one fails, and the target fails at the end if any did
.PHONY: reset-bench reset-bench-selftest
reset-bench:
	rm -rf $(RESET_BENCH)/runs
	mkdir -p $(RESET_BENCH)/runs
	$(call reset_files,rtl,$(RESET_BENCH)/runs/files.f)
	status=0; \
	for run in $(RESET_RUNS); do \
	    start=$$(date +%s%N); \
	    if $(call reset_run,$(RESET_BENCH)/runs,$$run); then verdict=pass; else verdict=FAIL; status=1; fi; \
	    elapsed=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    echo "reset-bench: $$run $$verdict in $$((elapsed / 10)).$$((elapsed % 10)) s"; \
	    grep -h '^FIGURE' $(RESET_BENCH)/runs/$$run.log || true; \
	    [ $$verdict = pass ] || grep -h -m 5 'BENCH FAIL' $(RESET_BENCH)/runs/$$run.log || true; \
	done; \
	exit $$status

# The self-test's cases run in bench-selftest's loop, with the patched RTL copy in the build folder
RESET_SELFTEST_CASES := reset:reset_xoff_request_kept:xoff_sweep:BENCH.FAIL
reset-bench-selftest:
	$(MAKE) --no-print-directory bench-selftest BENCH_SELFTEST_CASES="$(RESET_SELFTEST_CASES)"
