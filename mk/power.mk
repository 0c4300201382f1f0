# Power recovery at 1228.8 MHz, release 2.1

LP_DIR      := build/pdcch_lp
LP_PATCH    ?= eco/power_lp_rtl.patch
LP_RTL      := $(addprefix $(LP_DIR)/rtl/,$(ACK_RTL_NAMES))
LP_TB       := $(LP_DIR)/tb/pdcch_tb.sv
LP_SOURCES  := $(LP_DIR)/sources.sha256
LP_FINAL    := $(LP_DIR)/final/$(DESIGN).odb
LP_LOG      := $(LP_DIR)/log
LP_CHECKS   := build/checks_lp

# The flow's own stages, in release 2.1's folder with its settings file and the updated kit
LP_MAKE = $(MAKE) --no-print-directory GRADE=lp BUILD=$(LP_DIR) RTL_FILES="$(LP_RTL)" \
    VIEWS="$(VIEWS) flow/grade_$(GRADE).tcl flow/grade_lp.tcl $(GRADE_KIT)" \
    REPAIR_HOLD_MARGIN_PS=$(GRADE_REPAIR_HOLD_MARGIN_PS) REPAIR_CLOCK_SLEW_PS=$(LP_REPAIR_CLOCK_SLEW_PS) \
    TOUCHUP=1 TOUCHUP_CLOCK_CORNERS="SS TT FF"

# The clock tree is held to 60 ps at SS, TT and FF at every pin, the gates and the SRAM clock pins included, and
# the touch-up judges all three corners. The routed repair buffers clock inputs and register clock pins from 55 ps
# at SS, to leave room for the change when the new nets are routed: in run r24, which buffered clock buffer and
# gate inputs only and from 60 ps, register clock pins read up to 64.1 ps and the inputs of the new buffers up to
# 87.0 ps at SS on the final database.
LP_REPAIR_CLOCK_SLEW_PS ?= 55

.PHONY: lp-sources lp-synth lp-place lp-place-gate lp-cts lp-route lp-flow lp-checks

# Copy release 2.0's patched RTL and bench, and apply the power patch. The flow's stages run in a make of their
# own with GRADE=lp, where the grade's folder is this one.
lp-sources: $(LP_SOURCES)

ifneq ($(GRADE),lp)
$(LP_SOURCES): $(GRADE_SOURCES) FORCE
	@rm -rf $(LP_DIR)/patched && mkdir -p $(LP_DIR)/patched/rtl $(LP_DIR)/patched/tb
	@cp $(GRADE_RTL) $(LP_DIR)/patched/rtl/
	@cp -r $(GRADE_DIR)/tb/. $(LP_DIR)/patched/tb/
	@patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(LP_DIR)/patched < $(LP_PATCH) \
	    || { echo "lp-sources: $(LP_PATCH) does not apply"; exit 1; }
	@cd $(LP_DIR)/patched && for file in rtl/*.sv tb/pdcch_tb.sv tb/run_bench.sh tb/models/*; do \
	    mkdir -p ../$$(dirname $$file); cmp -s $$file ../$$file || cp $$file ../$$file; \
	done
	@rm -rf $(LP_DIR)/patched
	@ln -sfn $(CURDIR)/tests $(LP_DIR)/tests
	@ln -sfn $(CURDIR)/scripts $(LP_DIR)/scripts
	@ln -sfn $(CURDIR)/flow $(LP_DIR)/flow
	@$(PYTHON_EXE) flow/ack_design.py --run "$(STATUS_RUN)" signoff/design.json $(LP_DIR) $(LP_DIR)/design.json $(GRADE_PERIOD_NS)
	$(call write_stamp,cat $(ACK_PATCHES) $(STATUS_PATCH) $(GRADE_PATCH) $(LP_PATCH),$(LP_RTL) $(LP_TB))
endif

# Stages of release 2.1
lp-synth: $(LP_SOURCES) kit
	@$(LP_MAKE) synth

lp-place: $(LP_SOURCES) kit
	@$(LP_MAKE) place

lp-cts: $(LP_SOURCES) kit
	@$(LP_MAKE) cts

lp-route: $(LP_SOURCES) kit
	@$(LP_MAKE) route

# Go past placement only with setup at SS at least release 1.x's largest placed-to-routed loss of a cone, as for
# release 2.0
lp-place-gate:
	@$(MAKE) --no-print-directory grade-place-gate PLACE_GATE_DIR=$(LP_DIR)

lp-flow: $(LP_SOURCES) kit
	@$(LP_MAKE) place
	@$(MAKE) --no-print-directory lp-place-gate
	@$(LP_MAKE) flow

# Release 2.1 through placement for CI, apart from the release's own folder. flow/grade_lp.tcl names
# build/pdcch_lp below the working folder, so the stages run from build/pdcch_lp_ci, which links the flow's inputs
# and the kit and holds a copy of the sources. The placement gate is left out, since CI judges constraints and
# legality and not timing.
LP_CI_ROOT   := build/pdcch_lp_ci
LP_CI_DIR    := $(LP_CI_ROOT)/$(LP_DIR)
LP_CI_PLACED := $(LP_CI_DIR)/placed.odb
LP_CI_EARLY  := $(LP_CI_ROOT)/signoff_early
LP_CI_MAKE    = $(LP_MAKE) -C $(LP_CI_ROOT) -f $(CURDIR)/Makefile

.PHONY: lp-ci-place
lp-ci-place: $(LP_SOURCES) kit
	@echo "lp-ci-place: release 2.1 through placement in $(LP_CI_DIR)"
	@mkdir -p $(LP_CI_DIR)/rtl $(LP_CI_ROOT)/build
	@for link in flow constraints scripts mk build/kit; do ln -sfn $(CURDIR)/$$link $(LP_CI_ROOT)/$$link; done
	@for file in $(LP_RTL); do cmp -s $$file $(LP_CI_ROOT)/$$file || cp $$file $(LP_CI_ROOT)/$$file; done
	@$(LP_CI_MAKE) place

# Ports of release 2.1 against release 2.0, cycle for cycle, over every run of the locked testbench and the
# project's own idle and stall bench; and the comparison refusing a gate that drops one edge
LP_COMPARE_DIR := build/port_compare
LP_EXTRA_BENCH := pdcch_idle_stall_tb:tests/power/pdcch_idle_stall_tb.sv
.PHONY: port-compare port-compare-faults
port-compare: $(LP_SOURCES)
	@scripts/power/port_compare.sh --tb $(GRADE_TB) --extra $(LP_EXTRA_BENCH) \
	    $(GRADE_DIR)/rtl $(LP_DIR)/rtl $(LP_COMPARE_DIR)

# The comparison must end with status 1 and a port mismatch: status 2 is a patch that did not apply
port-compare-faults: $(LP_SOURCES)
	@mkdir -p $(dir $(LP_COMPARE_DIR))
	@scripts/power/port_compare.sh --tb $(GRADE_TB) --fault eco/faults/power_lp_drop_edge.patch \
	    $(GRADE_DIR)/rtl $(LP_DIR)/rtl $(LP_COMPARE_DIR)_fault > $(LP_COMPARE_DIR)_fault.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "PORT MISMATCH" $(LP_COMPARE_DIR)_fault.log; then \
	    echo "FAIL port-compare-faults: status $$status without a port mismatch, see $(LP_COMPARE_DIR)_fault.log"; \
	    exit 1; fi
	@grep -m 3 "PORT MISMATCH" $(LP_COMPARE_DIR)_fault.log
	@echo "PASS port-compare-faults: the comparison refused a gate that drops one edge"

# Project checks on release 2.1's sources, netlist and database. The clock report holds every tree pin to 60 ps
# at SS, TT and FF.
lp-checks:
	@status=0; \
	$(MAKE) --no-print-directory -C $(LP_DIR) -f $(CURDIR)/mk/checks.mk xstate latency \
	    CHECKS=$(CURDIR)/$(LP_CHECKS) XSTATE_NETLIST=$(CURDIR)/$(LP_DIR)/synth/$(DESIGN).v || status=1; \
	$(LP_MAKE) scan-shift CHECKS=$(LP_CHECKS) SCAN_DATABASE=$(LP_FINAL) || status=1; \
	FIXED_OUTLINE=1 $(LP_MAKE) report-checks CHECKS=$(LP_CHECKS) REPORT_DATABASE=$(LP_FINAL) CLOCK_SLEW_CORNERS="SS TT FF" \
	    SPEF_SS=$(LP_DIR)/final/$(DESIGN).spef SPEF_FF=$(LP_DIR)/final/$(DESIGN).spef || status=1; \
	$(MAKE) --no-print-directory pins-check PINS_DATABASE=$(LP_FINAL) || status=1; \
	$(MAKE) --no-print-directory port-compare || status=1; \
	exit $$status

# Release 2.1: build from the sources to the GDS, sign off the workload and the idle window on the one database,
# then the project's checks
.PHONY: signoff
signoff: lp-flow
	@mkdir -p $(LP_LOG)
	@status=0; \
	$(SIGNOFF) run signoff/pdcch_lp.toml -j 8 $(SIGNOFF_FLAGS) > $(LP_LOG)/signoff.log 2>&1 || status=1; \
	grep -vE "^\s*pass" $(LP_LOG)/signoff.log | tail -80; \
	$(SIGNOFF) run signoff/pdcch_lp_idle.toml -j 8 $(SIGNOFF_FLAGS) > $(LP_LOG)/signoff_idle.log 2>&1 || status=1; \
	grep -vE "^\s*pass" $(LP_LOG)/signoff_idle.log | tail -80; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: release 2.1 failed, see above and $(LP_LOG)"; \
	else echo "signoff: release 2.1 passed"; fi; \
	exit $$status

# Edges passed by every clock gate in the workload run and the idle window against the committed reference, which
# needs no netlist; and the check refusing the three gating mutants that change no port: lane 0's gate held open
# (lane_active[0] stuck at 1), the pilot estimator's READY term inverted, and the pass gate without its reset term
GATE_SHARES_DIR   := build/gate_shares
GATE_SHARES_FAULT := build/gate_shares_fault
GATE_EDGES_REF    := tests/power/gate_edges.ref
.PHONY: gate-shares gate-shares-faults
gate-shares: $(LP_SOURCES)
	@scripts/power/gate_shares.sh --no-netlist --reference $(GATE_EDGES_REF) $(LP_DIR)/rtl $(LP_TB) $(GATE_SHARES_DIR)

gate-shares-faults: $(LP_SOURCES)
	@scripts/power/gate_faults.sh $(LP_DIR)/rtl $(LP_TB) $(GATE_EDGES_REF) $(GATE_SHARES_FAULT)
