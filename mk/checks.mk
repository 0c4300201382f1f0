# Project checks beside signoff

DESIGN   ?= pdcch
BUILD    ?= build/$(DESIGN)
NICE     ?= nice
OPENROAD ?= openroad
CHECKS   := build/checks

# Inputs, each replaceable on the command line
XSTATE_NETLIST     ?= $(BUILD)/synth/$(DESIGN).v
SCAN_DATABASE      ?= $(BUILD)/placed.odb
SCAN_CHAINS        ?= $(BUILD)/scan/chains.txt
SCAN_NETLIST       ?=
FLOORPLAN_DATABASE ?= $(BUILD)/floorplan.odb
REPORT_DATABASE    ?= $(BUILD)/final/$(DESIGN).odb
SPEF_SS            ?=
SPEF_FF            ?=
FAULT_DATABASE     ?= $(BUILD)/placed.odb
CHECK_JOBS         ?= 6
# Corners at which every clock tree pin is held to the specification's 60 ps
CLOCK_SLEW_CORNERS ?= TT

CHECK_OPENROAD = QT_QPA_PLATFORM=offscreen $(NICE) $(OPENROAD) -threads 1 -no_init -exit
TIMING_REPORTS := func:SS func:TT func:FF shift:SS shift:TT shift:FF
REPORTS        := utilization slvt_share banned_cells slvt_aoi_oai \
                  $(foreach view,$(TIMING_REPORTS),clock_tree_$(subst :,_,$(view)))

.PHONY: xstate scan-shift report-checks latency checks-faults

# Re-estimation latency: the unit bench fails above 13 cycles from a REG's last grid read to its write
latency:
	@mkdir -p $(CHECKS)
	@set -o pipefail; bash tests/unit/run_unit.sh pdcch_reest_latency > $(CHECKS)/latency.log 2>&1; status=$$?; \
	figure=$$(grep -E "^FIGURE reest_latency" $(CHECKS)/latency.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ -n "$$figure" ]; then echo "PASS latency: $${figure#FIGURE reest_latency } cycles, at most 13"; \
	else grep -E "FAIL|above|FIGURE|Error" $(CHECKS)/latency.log | head -n 5; echo "FAIL latency: see $(CHECKS)/latency.log"; exit 1; fi

# Four-state reset simulation on the RTL, then on the synthesized netlist if it is there
xstate:
	@mkdir -p $(CHECKS)
	@set -o pipefail; status=0; \
	scripts/xstate/run_xstate.sh --build $(CHECKS)/xstate | tee $(CHECKS)/xstate_rtl.txt || status=1; \
	if [ -f $(XSTATE_NETLIST) ]; then \
	    $(NICE) scripts/xstate/run_xstate.sh --build $(CHECKS)/xstate --netlist $(XSTATE_NETLIST) \
	        | tee $(CHECKS)/xstate_netlist.txt || status=1; \
	else \
	    echo "xstate: no netlist at $(XSTATE_NETLIST), gate level not run" | tee $(CHECKS)/xstate_netlist.txt; \
	fi; \
	exit $$status

# Scan shift simulation through every chain of the stitched database, or of SCAN_NETLIST
scan-shift:
	@mkdir -p $(CHECKS)/scan
	@set -o pipefail; netlist="$(SCAN_NETLIST)"; \
	if [ -z "$$netlist" ]; then \
	    netlist=$(CHECKS)/scan/$(DESIGN).v; \
	    rm -f $$netlist; \
	    if [ -f $(SCAN_DATABASE) ]; then \
	        DATABASE=$(SCAN_DATABASE) OUTPUT=$$netlist $(CHECK_OPENROAD) scripts/scan/write_netlist.tcl \
	            > $(CHECKS)/scan/write_netlist.log 2>&1 || tail -n 5 $(CHECKS)/scan/write_netlist.log; \
	    fi; \
	fi; \
	$(NICE) scripts/scan/run_scan.sh --build $(CHECKS)/scan $$netlist $(SCAN_CHAINS) | tee $(CHECKS)/scan_shift.txt

# Layout reports: utilization at the floorplan, then flavours, banned cells and clock trees of REPORT_DATABASE,
# CHECK_JOBS views at a time
report-checks:
	@mkdir -p $(CHECKS)/log
	@rm -f $(foreach report,$(REPORTS),$(CHECKS)/$(report).txt)
	@export REPORT_DIR=$(CHECKS) CLOCK_SLEW_CORNERS="$(CLOCK_SLEW_CORNERS)"; \
	DATABASE=$(FLOORPLAN_DATABASE) $(CHECK_OPENROAD) scripts/report/utilization.tcl > $(CHECKS)/log/utilization.log 2>&1; \
	DATABASE=$(REPORT_DATABASE) $(CHECK_OPENROAD) scripts/report/cell_checks.tcl > $(CHECKS)/log/cell_checks.log 2>&1; \
	running=0; \
	for view in $(TIMING_REPORTS); do \
	    if [ $$running -ge $(CHECK_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	    mode=$${view%:*}; corner=$${view#*:}; spef=$$([ $$corner = SS ] && echo "$(SPEF_SS)" || echo "$(SPEF_FF)"); \
	    DATABASE=$(REPORT_DATABASE) MODE=$$mode CORNER=$$corner SPEF=$$spef \
	        $(CHECK_OPENROAD) scripts/report/timing_checks.tcl > $(CHECKS)/log/timing_$${mode}_$$corner.log 2>&1 & \
	    running=$$((running + 1)); \
	done; \
	wait
	@failed=0; \
	for report in $(REPORTS); do \
	    file=$(CHECKS)/$$report.txt; \
	    [ -f $$file ] && head -n -1 $$file | grep -v "^  " | sed "s/^/$$report: /"; \
	    verdict=$$(tail -n 1 $$file 2>/dev/null | grep -E "^(PASS|FAIL) "); \
	    echo "$${verdict:-FAIL $$report: report missing, see $(CHECKS)/log}"; \
	    [ "$${verdict%% *}" = PASS ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS report-checks: $(words $(REPORTS)) of $(words $(REPORTS)) reports"; \
	else echo "FAIL report-checks: $$failed of $(words $(REPORTS)) reports failed or missing"; exit 1; fi

# Each check on a bad input, which it must fail for the stated reason
FAULTS := $(CHECKS)/faults

# Run a command that must fail, and find the reason in its output
define must_fail
	@echo "checks-faults: $(1)"
	@if $(2) > $(FAULTS)/$(1).log 2>&1; then \
	    echo "checks-faults: $(1) passed a bad input"; exit 1; \
	elif ! grep -q -E "$(3)" $(FAULTS)/$(1).log; then \
	    echo "checks-faults: $(1) failed without '$(3)', see $(FAULTS)/$(1).log"; exit 1; \
	fi
	@{ grep -E "$(3)" $(FAULTS)/$(1).log | head -n 3; grep -E "^FAIL" $(FAULTS)/$(1).log | tail -n 1; } \
	    | awk '!seen[$$0]++' | sed 's/^/    /'
endef

# Scan check on one of the small stitched netlists
scan_bad = scripts/scan/run_scan.sh --build $(FAULTS)/scan/$(1)/run $(FAULTS)/scan/$(1)/pdcch.v $(FAULTS)/scan/$(1)/chains.txt

checks-faults:
	@rm -rf $(FAULTS)
	@mkdir -p $(FAULTS)

	$(call must_fail,xstate-core-reset-cut,scripts/xstate/run_xstate.sh --fault --build $(FAULTS)/xstate,fft_ready +unknown)

	@tclsh scripts/scan/bad_chains.tcl $(FAULTS)/scan > /dev/null
	@echo "checks-faults: scan-good, which must pass"
	@$(call scan_bad,good) > $(FAULTS)/scan-good.log 2>&1 || { tail -n 12 $(FAULTS)/scan-good.log; exit 1; }
	@tail -n 1 $(FAULTS)/scan-good.log | sed 's/^/    /'
	$(call must_fail,scan-broken,$(call scan_bad,broken),chain 3: .*never comes back)
	$(call must_fail,scan-short,$(call scan_bad,short),chain 1: .*back after 5 cycles)
	$(call must_fail,scan-long,$(call scan_bad,long),chain 6: .*back after 5 cycles)
	$(call must_fail,scan-parity,$(call scan_bad,parity),chain 0: .*even parity)
	$(call must_fail,scan-missing,$(call scan_bad,missing),chain 5 is missing)

	@DATABASE=$(FLOORPLAN_DATABASE) OUTPUT=$(FAULTS)/damaged.odb $(CHECK_OPENROAD) scripts/report/fault_database.tcl \
	    > $(FAULTS)/fault_database.log 2>&1 || { tail -n 5 $(FAULTS)/fault_database.log; exit 1; }
	@grep "^fault_database:" $(FAULTS)/fault_database.log
	$(call must_fail,utilization,REPORT_DIR=$(FAULTS) DATABASE=$(FAULTS)/damaged.odb $(CHECK_OPENROAD) scripts/report/utilization.tcl,points from)
	@DATABASE=$(FLOORPLAN_DATABASE) OUTPUT=$(FAULTS)/crowded.odb $(CHECK_OPENROAD) scripts/report/crowded_database.tcl \
	    > $(FAULTS)/crowded_database.log 2>&1 || { tail -n 5 $(FAULTS)/crowded_database.log; exit 1; }
	@grep "^crowded_database:" $(FAULTS)/crowded_database.log
	$(call must_fail,utilization-fixed-outline,FIXED_OUTLINE=1 REPORT_DIR=$(FAULTS) DATABASE=$(FAULTS)/crowded.odb $(CHECK_OPENROAD) scripts/report/utilization.tcl,points over)
	@sed 's/^start_utilization .*/start_utilization 0.60/' $(BUILD)/reports/floorplan.txt > $(FAULTS)/floorplan_crowded.txt
	$(call must_fail,floorplan-fixed-outline,FIXED_OUTLINE=1 FLOORPLAN_REPORT=$(FAULTS)/floorplan_crowded.txt DATABASE=$(FLOORPLAN_DATABASE) $(CHECK_OPENROAD) scripts/check_floorplan.tcl,by more than 1.5 points on a fixed outline)
	$(call must_fail,slvt-share,REPORT_DIR=$(FAULTS) DATABASE=$(FAULTS)/damaged.odb $(CHECK_OPENROAD) scripts/report/cell_checks.tcl,FAIL slvt_share: .*over 35)
	$(call must_fail,banned-cells,REPORT_DIR=$(FAULTS) DATABASE=$(FAULTS)/damaged.odb $(CHECK_OPENROAD) scripts/report/cell_checks.tcl,FAIL banned_cells: 5 banned)
	@printf 'source constraints/pdcch_func.sdc\nset_max_transition -clock_path 60 [all_clocks]\n' > $(FAULTS)/pdcch_func_slew.sdc
	$(call must_fail,clock-slew,REPORT_DIR=$(FAULTS) DATABASE=$(FAULT_DATABASE) MODE=func CORNER=SS SDC=$(FAULTS)/pdcch_func_slew.sdc $(CHECK_OPENROAD) scripts/report/timing_checks.tcl,pins over 60)
	$(call must_fail,clock-slew-typical,REPORT_DIR=$(FAULTS) DATABASE=$(FAULT_DATABASE) MODE=func CORNER=TT $(CHECK_OPENROAD) scripts/report/timing_checks.tcl,SRAM clock pins over 60)
	@printf 'source constraints/pdcch_shift.sdc\nset_disable_timing -from CLK -to GCLK [get_cells * -filter "ref_name =~ ICG*"]\n' > $(FAULTS)/pdcch_shift_gate_cut.sdc
	$(call must_fail,clock-gate-cut,REPORT_DIR=$(FAULTS) DATABASE=$(FAULT_DATABASE) MODE=shift CORNER=FF SDC=$(FAULTS)/pdcch_shift_gate_cut.sdc $(CHECK_OPENROAD) scripts/report/timing_checks.tcl,register and SRAM clock pins have no rising clock edge)
	$(call must_fail,timing-not-built,REPORT_DIR=$(FAULTS) DATABASE=$(FAULTS)/missing.odb MODE=func CORNER=SS $(CHECK_OPENROAD) scripts/report/timing_checks.tcl,FAIL slvt_aoi_oai: no figure)
	@rm -rf $(FAULTS)/late && mkdir -p $(FAULTS)/late/tests && cp -r rtl tb $(FAULTS)/late/ && cp -r tests/unit $(FAULTS)/late/tests/
	@patch -s -d $(FAULTS)/late -p1 < tests/faults/reest_one_cycle_late.patch
	$(call must_fail,latency,$(MAKE) --no-print-directory -C $(FAULTS)/late -f $(CURDIR)/mk/checks.mk latency CHECKS=$(CURDIR)/$(FAULTS)/late/checks,latency 1[4-9] above 13|estimate write not 12 edges)
	@echo "PASS checks-faults: 14 bad inputs failed, the good scan netlist passed"
