# Speed grade 1228.8 MHz, release 2.0

GRADE           := 1228
GRADE_DIR       := build/pdcch_$(GRADE)
GRADE_PATCH     ?= eco/grade_$(GRADE)_rtl.patch
GRADE_PERIOD_NS := 0.8138
GRADE_RTL       := $(addprefix $(GRADE_DIR)/rtl/,$(ACK_RTL_NAMES))
GRADE_TB        := $(GRADE_DIR)/tb/pdcch_tb.sv
GRADE_SOURCES   := $(GRADE_DIR)/sources.sha256
GRADE_KIT       := build/kit/dont_use.txt build/kit/setRC.tcl build/kit/rcx_patterns.rules
GRADE_FINAL     := $(GRADE_DIR)/final/$(DESIGN).odb
GRADE_LOG       := $(GRADE_DIR)/log
GRADE_CHECKS    := build/checks_$(GRADE)

# Hold margin of the routed database's repair, release 1.x's 8 ps. Run r20 also tried 12 and 16 ps: the worst SRAM
# input stayed at 0.3 and 0.2 ps at FF, and the added buffers broke the channels' routing.
GRADE_REPAIR_HOLD_MARGIN_PS ?= 8

# The routed database's repair buffers a clock buffer or gate input whose slew at SS is over this figure. The
# specification's limit is 60 ps at TT, and release 1.x's repair applies 60 ps at SS. In run r21's first repair,
# the two split-driver inputs over 60 ps at SS read 63.5 and 65.4 ps there and 56.3 and 57.6 ps at TT (a ratio of
# 1.13); their two buffers delayed the west and south-west quarters by about 19 ps at FF, which took the west inputs'
# hold at FF to +0.6 ps at sign-off. 66 ps at SS is about 58 ps at TT, and make report-checks holds every pin of the
# tree to 60 ps at TT.
GRADE_REPAIR_CLOCK_SLEW_PS ?= 66

# With GRADE_PORT_REFERENCE_BY_CORNER=1 the grade's sessions take each corner's port reference register after their
# parasitics, as sign-off and release 2.1's sessions do (flow/port_references.tcl). Without it they take one when
# the constraints are read, before any parasitics: on run r31's routed database, before its repair, that read the
# functional hold of scan_in[3] into pilot_wdata[45]/SI at FF as +18.8 ps, against +0.8 ps with sign-off's
# references, so the routed repair leaves that input alone (sign-off read +3.5 ps on run r27's final database). No
# layout has run with it yet, so release 2.0's make leaves it off and rebuilds run r27.
GRADE_PORT_REFERENCE_BY_CORNER ?= 0

# The flow's own stages, run in the grade's folder with its settings file and the updated kit
GRADE_MAKE = GRADE=$(GRADE) $(if $(filter 1,$(GRADE_PORT_REFERENCE_BY_CORNER)),PDCCH_PORT_REFERENCE_BY_CORNER=1) \
    $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) RTL_FILES="$(GRADE_RTL)" \
    VIEWS="$(VIEWS) flow/grade_$(GRADE).tcl $(GRADE_KIT)" REPAIR_HOLD_MARGIN_PS=$(GRADE_REPAIR_HOLD_MARGIN_PS) \
    REPAIR_CLOCK_SLEW_PS=$(GRADE_REPAIR_CLOCK_SLEW_PS) PORT_REFERENCE_BY_CORNER=$(GRADE_PORT_REFERENCE_BY_CORNER)

.PHONY: grade-sources grade-synth grade-place grade-place-gate grade-cts grade-route grade-flow signoff-2.0 grade-checks \
    grade-cone-study

# Copy release 1.2's patched RTL and bench (release 1.1 with the STATUS mend), and apply the grade's patch
grade-sources: $(GRADE_SOURCES)

$(GRADE_SOURCES): $(STATUS_SOURCES) FORCE
	@rm -rf $(GRADE_DIR)/patched && mkdir -p $(GRADE_DIR)/patched/rtl $(GRADE_DIR)/patched/tb
	@cp $(STATUS_RTL) $(GRADE_DIR)/patched/rtl/
	@cp -r $(STATUS_DIR)/tb/. $(GRADE_DIR)/patched/tb/
	@patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(GRADE_DIR)/patched < $(GRADE_PATCH) \
	    || { echo "grade-sources: $(GRADE_PATCH) does not apply"; exit 1; }
	@cd $(GRADE_DIR)/patched && for file in rtl/*.sv tb/pdcch_tb.sv tb/run_bench.sh tb/models/*; do \
	    mkdir -p ../$$(dirname $$file); cmp -s $$file ../$$file || cp $$file ../$$file; \
	done
	@rm -rf $(GRADE_DIR)/patched
	@ln -sfn $(CURDIR)/tests $(GRADE_DIR)/tests
	@ln -sfn $(CURDIR)/scripts $(GRADE_DIR)/scripts
	@ln -sfn $(CURDIR)/flow $(GRADE_DIR)/flow
	@$(PYTHON_EXE) flow/ack_design.py --run "$(STATUS_RUN)" signoff/design.json $(GRADE_DIR) $(GRADE_DIR)/design.json \
	    $(GRADE_PERIOD_NS)
	$(call write_stamp,cat $(ACK_PATCHES) $(STATUS_PATCH) $(GRADE_PATCH),$(GRADE_RTL) $(GRADE_TB))

# Stages of the grade
grade-synth: $(GRADE_SOURCES) kit
	@$(GRADE_MAKE) synth

grade-place: $(GRADE_SOURCES) kit
	@$(GRADE_MAKE) place

grade-cts: $(GRADE_SOURCES) kit
	@$(GRADE_MAKE) cts

grade-route: $(GRADE_SOURCES) kit
	@$(GRADE_MAKE) route

# Go past placement only with setup at SS at least release 1.x's largest placed-to-routed loss of a cone (run r19)
GRADE_PLACED_WNS_MIN_PS ?= 4.4
PLACE_GATE_DIR ?= $(GRADE_DIR)
grade-place-gate:
	@wns=$$(sed -n 's/^setup WNS \(-\?[0-9.]*\) ps$$/\1/p' $(PLACE_GATE_DIR)/reports/place_timing.txt); \
	if [ -z "$$wns" ]; then echo "FAIL grade-place-gate: no setup WNS in $(PLACE_GATE_DIR)/reports/place_timing.txt"; exit 1; fi; \
	if awk -v wns=$$wns -v least=$(GRADE_PLACED_WNS_MIN_PS) 'BEGIN { exit !(wns < least) }'; then \
	    echo "FAIL grade-place-gate: placed setup WNS at SS $$wns ps, under $(GRADE_PLACED_WNS_MIN_PS) ps"; exit 1; fi; \
	echo "PASS grade-place-gate: placed setup WNS at SS $$wns ps, at least $(GRADE_PLACED_WNS_MIN_PS) ps"

grade-flow: $(GRADE_SOURCES) kit
	@$(GRADE_MAKE) place
	@$(MAKE) --no-print-directory grade-place-gate
	@$(GRADE_MAKE) flow

# Project checks on the grade's sources, netlist and database
grade-checks:
	@status=0; \
	$(MAKE) --no-print-directory -C $(GRADE_DIR) -f $(CURDIR)/mk/checks.mk xstate latency \
	    CHECKS=$(CURDIR)/$(GRADE_CHECKS) XSTATE_NETLIST=$(CURDIR)/$(GRADE_DIR)/synth/$(DESIGN).v || status=1; \
	$(GRADE_MAKE) scan-shift CHECKS=$(GRADE_CHECKS) SCAN_DATABASE=$(GRADE_FINAL) || status=1; \
	$(GRADE_MAKE) report-checks CHECKS=$(GRADE_CHECKS) REPORT_DATABASE=$(GRADE_FINAL) \
	    SPEF_SS=$(GRADE_DIR)/final/$(DESIGN).spef SPEF_FF=$(GRADE_DIR)/final/$(DESIGN).spef || status=1; \
	$(MAKE) --no-print-directory pins-check PINS_DATABASE=$(GRADE_FINAL) || status=1; \
	exit $$status

# Release 2.0: build from the sources to the GDS, sign off, then the project's checks
signoff-2.0: grade-flow
	@mkdir -p $(GRADE_LOG)
	@status=0; \
	$(SIGNOFF) run signoff/pdcch_$(GRADE).toml -j 8 $(SIGNOFF_FLAGS) > $(GRADE_LOG)/signoff.log 2>&1 || status=1; \
	grep -vE "^\s*pass" $(GRADE_LOG)/signoff.log | tail -80; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: release 2.0 failed, see above and $(GRADE_LOG)/signoff.log"; \
	else echo "signoff: release 2.0 passed"; fi; \
	exit $$status

# Worst cones of release 1.1's routed and placed databases at the grade's clock (run r19)
STUDY_BUILD ?= build
STUDY_DIR   ?= build/grade_study
grade-cone-study:
	@mkdir -p $(STUDY_DIR)
	DATABASE=$(STUDY_BUILD)/pdcch_ack/eco/$(DESIGN).odb SPEF=$(STUDY_BUILD)/pdcch_ack/eco/$(DESIGN).spef \
	    DONT_USE=$(STUDY_BUILD)/kit/dont_use.txt RC_TCL=$(STUDY_BUILD)/kit/setRC.tcl \
	    REPORT=$(STUDY_DIR)/cone_study_final.txt PDCCH_CORE_PERIOD_PS=813.8 THREADS=6 \
	    $(RUN_OPENROAD) scripts/grade/cone_study.tcl > $(STUDY_DIR)/cone_study_final.log 2>&1
	DATABASE=$(STUDY_BUILD)/pdcch/placed.odb SPEF= DONT_USE=flow/dont_use.txt \
	    RC_TCL=$$FLOW_HOME/platforms/asap7/setRC.tcl REPORT=$(STUDY_DIR)/cone_study_placed.txt \
	    PDCCH_CORE_PERIOD_PS=813.8 THREADS=6 \
	    $(RUN_OPENROAD) scripts/grade/cone_study.tcl > $(STUDY_DIR)/cone_study_placed.log 2>&1
	@grep -E "^gain:" $(STUDY_DIR)/cone_study_final.txt
