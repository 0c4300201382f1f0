# Tests and continuous integration

.PHONY: ci model-tests cases bench settings-reset settings-reset-faults function unit status-sweep status-sweep-frozen status-sweep-faults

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

# The setting register reset bench (tests/reset) on the RTL of every release: the frozen RTL and the patched copies
# of releases 1.1, 1.2, 2.0 and 2.1, each at its core_clk period
SETTINGS_RESET_RUNS = rtl:0.9042 $(ACK_DIR)/rtl:0.9042 $(STATUS_DIR)/rtl:0.9042 $(GRADE_DIR)/rtl:0.8138 \
    $(LP_DIR)/rtl:0.8138
settings-reset: ack-sources status-sources grade-sources lp-sources
	@mkdir -p build/settings-reset; status=0; for run in $(SETTINGS_RESET_RUNS); do \
	    dir=$${run%:*}; period=$${run#*:}; out=build/settings-reset/$$(echo $$dir | tr / _); \
	    if bash tests/run_own_bench.sh tests/reset/pdcch_settings_reset_tb.sv $$dir $$out $$period \
	        > $$out.log 2>&1; \
	    then echo "settings-reset: $$dir at $$period ns passed"; \
	    else echo "settings-reset: $$dir at $$period ns FAILED, see $$out.log"; tail -5 $$out.log; status=1; fi; \
	done; exit $$status

# The bench must fail on a copy of the frozen RTL whose core reset leaves CORESET's R field as written
SETTINGS_RESET_FAULT := build/settings-reset-faults/r_code_reset
settings-reset-faults:
	@rm -rf $(SETTINGS_RESET_FAULT) && mkdir -p $(SETTINGS_RESET_FAULT)/rtl
	@cp rtl/*.sv $(SETTINGS_RESET_FAULT)/rtl/
	@patch --quiet --fuzz=0 -p1 -d $(SETTINGS_RESET_FAULT) < tests/faults/regs_r_code_reset.patch
	@if bash tests/run_own_bench.sh tests/reset/pdcch_settings_reset_tb.sv $(SETTINGS_RESET_FAULT)/rtl \
	    $(SETTINGS_RESET_FAULT)/tb 0.9042 > $(SETTINGS_RESET_FAULT)/bench.log 2>&1; \
	then echo "FAIL settings-reset-faults: the bench passed a core reset that leaves R as written"; exit 1; fi
	@grep -q '^0 passed, 1 failed$$' $(SETTINGS_RESET_FAULT)/bench.log \
	    && grep -q '^ERROR .*CORESET after a core reset: 0x10 reads 0x30000000, expected 0x00000000' \
	    $(SETTINGS_RESET_FAULT)/bench.log \
	    || { echo "FAIL settings-reset-faults: the bench failed for another reason"; \
	         tail -5 $(SETTINGS_RESET_FAULT)/bench.log; exit 1; }
	@grep -m 1 '^ERROR' $(SETTINGS_RESET_FAULT)/bench.log
	@echo "PASS settings-reset-faults: the bench refused a core reset that leaves R as written"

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
