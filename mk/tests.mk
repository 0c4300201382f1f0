# Tests and continuous integration

.PHONY: ci model-tests cases bench bench-faults function unit status-sweep status-sweep-frozen status-sweep-faults

# Everything that CI runs, with a closing 'N passed, N failed' line
ci:
	bash scripts/ci.sh

model-tests:
	python3 -m pytest -q model/tests

# Regenerate the testbench vectors from the reference model
cases:
	python3 model/gen_cases.py

bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

unit:
	@for bench in tests/unit/*_tb.sv; do bash tests/unit/run_unit.sh $$(basename $$bench _tb.sv) || exit 1; done

# The testbench's core_reset run must fail on a copy of the RTL whose core reset leaves CORESET's R field as written
BENCH_FAULT := build/bench-faults/r_code_reset
bench-faults:
	@rm -rf $(BENCH_FAULT) && mkdir -p $(BENCH_FAULT)/rtl
	@cp rtl/*.sv $(BENCH_FAULT)/rtl/
	@patch --quiet --fuzz=0 -p1 -d $(BENCH_FAULT) < tests/faults/regs_r_code_reset.patch
	@if bash tb/run_bench.sh --rtl $(BENCH_FAULT)/rtl --build $(BENCH_FAULT)/tb core_reset > $(BENCH_FAULT)/bench.log 2>&1; \
	then echo "FAIL bench-faults: core_reset passed a core reset that leaves R as written"; exit 1; fi
	@cat $(BENCH_FAULT)/bench.log
	@grep -q '^0 passed, 1 failed$$' $(BENCH_FAULT)/bench.log \
	    && grep -q 'FAIL .*CORESET after core reset with every setting bit set: 0x10 reads 0x30000000' $(BENCH_FAULT)/bench.log \
	    || { echo "FAIL bench-faults: core_reset failed for another reason"; exit 1; }
	@echo "PASS bench-faults: core_reset refused a core reset that leaves R as written"

# STATUS activity bits at every edge of a job: status_edges at LANES 2 to 4 and both periods, on the sources of each
# release that has the STATUS mend (1.2, 2.0 and 2.1)
STATUS_TREES := build/pdcch_status build/pdcch_1228 build/pdcch_lp
status-sweep: lp-sources
	scripts/status/status_sweep.sh --out build/status-sweep $(STATUS_TREES)

# Releases 1.0 and 1.1 as signed off, without the mend: the sweep is expected to fail in each of their 12 runs (a
# listed miss of those releases); the target fails if any of their runs passes
STATUS_FROZEN_TREES := . build/pdcch_ack
status-sweep-frozen: ack-sources
	@if scripts/status/status_sweep.sh --out build/status-sweep-frozen $(STATUS_FROZEN_TREES) \
	    > build/status-sweep-frozen.log 2>&1; then \
	    echo "FAIL status-sweep-frozen: releases 1.0 and 1.1 passed status_edges"; exit 1; fi
	@cat build/status-sweep-frozen.log
	@grep -q '^0 passed, 12 failed$$' build/status-sweep-frozen.log \
	    || { echo "FAIL status-sweep-frozen: not all 12 runs of releases 1.0 and 1.1 failed"; exit 1; }
	@echo "status-sweep-frozen: releases 1.0 and 1.1 fail status_edges in 12 of 12 runs, as listed"

# The sweep must fail on a copy of release 1.2's RTL with PASSES taken from the pass counter
STATUS_FAULT := build/status-faults/pass_counter
status-sweep-faults: status-sources
	@rm -rf $(STATUS_FAULT) && mkdir -p $(STATUS_FAULT)/rtl $(STATUS_FAULT)/tb
	@cp $(STATUS_RTL) $(STATUS_FAULT)/rtl/ && cp -r $(STATUS_DIR)/tb/. $(STATUS_FAULT)/tb/
	@patch --quiet --fuzz=0 -p1 -d $(STATUS_FAULT) < tests/faults/status_pass_counter.patch
	@if scripts/status/status_sweep.sh --out build/status-faults/sweep $(STATUS_FAULT) > build/status-faults/sweep.log 2>&1; \
	then echo "FAIL status-sweep-faults: the sweep passed PASSES taken from the pass counter"; exit 1; fi
	@grep -q '^0 passed, 6 failed$$' build/status-faults/sweep.log \
	    || { echo "FAIL status-sweep-faults: the sweep failed for another reason"; tail -3 build/status-faults/sweep.log; exit 1; }
	@echo "PASS status-sweep-faults: the sweep refused PASSES taken from the pass counter in 6 of 6 runs"
