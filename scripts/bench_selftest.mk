# Self-tests of the top-level and reset testbenches: each case is a patch of the RTL that must make
# the run named beside it fail, with the message named beside it in its log. The patched copy stands
# in the build folder, never in rtl/.

BENCH_SELFTEST := $(BUILD)/bench_selftest

# bench:case:run:message, with bench main (eqm_tb) or reset (eqm_reset_tb) and the message as a grep
# pattern without blanks
BENCH_SELFTEST_CASES := \
    main:bench_refill_before_tail_read:pool:BENCH.FAIL \
    main:bench_link_read_after_free:protocol:a_link_read_not_free \
    main:bench_link_write_late:protocol:a_read_after_link_write \
    main:pick_fixed_priority:drr:Rotating.pick.on.link.0

.PHONY: bench-selftest
bench-selftest:
	for entry in $(BENCH_SELFTEST_CASES); do \
	    bench=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; rest=$${rest#*:}; \
	    run=$${rest%%:*}; message=$${rest#*:}; dir=$(BENCH_SELFTEST)/$$case; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	    patch -s -d $$dir -p1 < tests/cases/$$case.patch; \
	    if [ $$bench = reset ]; then \
	        top=eqm_reset_tb; $(call reset_files,$$dir/rtl,$$dir/files.f); \
	    else \
	        top=eqm_tb; python3 scripts/bench_files.py designs/eqm_top.json signoff/eqm_top.toml \
	            | sed "s|^rtl/|$$dir/rtl/|" > $$dir/files.f; \
	    fi; \
	    if $(SIM) -f $$dir/files.f --top $$top --timescale 1ns/1ps +test=$$run > $$dir/$$run.log 2>&1 \
	        && tail -n 1 $$dir/$$run.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$dir/$$run.log; then \
	        echo "$@: $$case passed run $$run"; exit 1; \
	    fi; \
	    grep -q "$$message" $$dir/$$run.log \
	        || { echo "$@: $$case failed run $$run without '$$message'"; tail -n 20 $$dir/$$run.log; exit 1; }; \
	    echo "$@: $$case fails run $$run with '$$message' as expected:"; \
	    grep -h -m 2 "$$message" $$dir/$$run.log; \
	done
