# Tests and continuous integration

.PHONY: ci model-tests cases bench function unit status-sweep status-sweep-faults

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

# STATUS activity bits at every edge of a job: status_edges at LANES 2 to 4 and both periods, on every release's
# sources
STATUS_TREES := . build/pdcch_ack build/pdcch_1228 build/pdcch_lp
status-sweep: lp-sources
	scripts/status/status_sweep.sh --out build/status-sweep $(STATUS_TREES)

# The sweep must fail on a copy of the RTL with PASSES taken from the pass counter
STATUS_FAULT := build/status-faults/pass_counter
status-sweep-faults:
	@rm -rf $(STATUS_FAULT) && mkdir -p $(STATUS_FAULT)/rtl $(STATUS_FAULT)/tb
	@cp $(RTL_FILES) $(STATUS_FAULT)/rtl/ && cp -r tb/. $(STATUS_FAULT)/tb/
	@patch --quiet --fuzz=0 -p1 -d $(STATUS_FAULT) < tests/faults/status_pass_counter.patch
	@if scripts/status/status_sweep.sh --out build/status-faults/sweep $(STATUS_FAULT) > build/status-faults/sweep.log 2>&1; \
	then echo "FAIL status-sweep-faults: the sweep passed PASSES taken from the pass counter"; exit 1; fi
	@grep -q '^0 passed, 6 failed$$' build/status-faults/sweep.log \
	    || { echo "FAIL status-sweep-faults: the sweep failed for another reason"; tail -3 build/status-faults/sweep.log; exit 1; }
	@echo "PASS status-sweep-faults: the sweep refused PASSES taken from the pass counter in 6 of 6 runs"
