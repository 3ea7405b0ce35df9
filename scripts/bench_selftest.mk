# Self-test of the top-level testbench: each case is a patch of the RTL that must make the run named
# beside it fail, with the message named beside it in its log. The patched copy stands in the build
# folder, never in rtl/.

BENCH_SELFTEST := $(BUILD)/bench_selftest

# case:run:message, the message as a grep pattern without blanks
BENCH_SELFTEST_CASES := \
    bench_refill_before_tail_read:pool:BENCH.FAIL \
    bench_link_read_after_free:protocol:a_link_read_not_free \
    bench_link_write_late:protocol:a_read_after_link_write

.PHONY: bench-selftest
bench-selftest:
	for entry in $(BENCH_SELFTEST_CASES); do \
	    case=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; message=$${rest#*:}; \
	    dir=$(BENCH_SELFTEST)/$$case; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	    patch -s -d $$dir -p1 < tests/cases/$$case.patch; \
	    python3 scripts/bench_files.py designs/eqm_top.json signoff/eqm_top.toml \
	        | sed "s|^rtl/|$$dir/rtl/|" > $$dir/files.f; \
	    if $(SIM) -f $$dir/files.f --top eqm_tb --timescale 1ns/1ps +test=$$run > $$dir/$$run.log 2>&1 \
	        && tail -n 1 $$dir/$$run.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$dir/$$run.log; then \
	        echo "bench-selftest: $$case passed run $$run"; exit 1; \
	    fi; \
	    grep -q "$$message" $$dir/$$run.log \
	        || { echo "bench-selftest: $$case failed run $$run without '$$message'"; tail -n 20 $$dir/$$run.log; exit 1; }; \
	    echo "bench-selftest: $$case fails run $$run with '$$message' as expected:"; \
	    grep -h -m 2 "$$message" $$dir/$$run.log; \
	done
