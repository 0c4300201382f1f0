# pdcch build

DESIGN    := pdcch
BUILD     := build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
YOSYS     ?= yosys
OPENROAD  ?= openroad
SIGNOFF   ?= signoff
NICE      ?= nice
SHELL     := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Physical flow
FLOW_LOG  := $(BUILD)/log
STAMPS    := $(BUILD)/stamps
SYNTH_NET := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan.odb
PLACED    := $(BUILD)/placed.odb
VIEWS     := flow/settings.tcl flow/views.tcl flow/dont_use.txt
FUNC_SDC  := constraints/pdcch_func.sdc
SHIFT_SDC := constraints/pdcch_shift.sdc
RUN_OPENROAD = QT_QPA_PLATFORM=offscreen $(NICE) $(OPENROAD) -no_init -exit

# The layout stages' stamps name the tool and, where a release's make sets PORT_REFERENCE_BY_CORNER=1 (with
# PDCCH_PORT_REFERENCE_BY_CORNER=1 in the sessions' environment, mk/grade.mk), that setting; unset, they are as
# they were
PORT_REFERENCE_BY_CORNER ?=
FLOW_TOOL = $(OPENROAD) -version$(if $(filter 1,$(PORT_REFERENCE_BY_CORNER)),; echo port references by corner)

# ---------------------------------------------------------------------------
# Physical flow through placement
# ---------------------------------------------------------------------------

.PHONY: synth floorplan place ci-flow flow-checks check-floorplan signoff-early dont-use clean-flow FORCE

synth: $(SYNTH_NET)
floorplan: $(FLOORPLAN)
place: $(PLACED)

# Rewrite a stamp only when the hash of a stage's inputs changes, so that stages rerun on content and not on dates
define write_stamp
@mkdir -p $(@D)
@{ $(1); sha256sum $(2); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call write_stamp,$(YOSYS) -V,$(RTL_FILES) flow/synth.tcl $(VIEWS))

$(SYNTH_NET): $(STAMPS)/synth
	@mkdir -p $(FLOW_LOG)
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	@TIMEFORMAT="synth: %0R s"; time RTL_FILES="$(RTL_FILES)" TMPDIR=/tmp $(NICE) $(YOSYS) -q \
	    -l $(FLOW_LOG)/synth.log -c flow/synth.tcl > /dev/null
	@grep -E "cells$$|DFF|Chip area" $(BUILD)/reports/synth_stat.txt

$(STAMPS)/floorplan: $(SYNTH_NET) FORCE
	$(call write_stamp,$(FLOW_TOOL),$(SYNTH_NET) $(BUILD)/synth/synchronizers.txt \
	    flow/floorplan.tcl flow/pdn.tcl $(VIEWS) $(FUNC_SDC) $$FLOW_HOME/platforms/asap7/openRoad/make_tracks.tcl)

$(FLOORPLAN): $(STAMPS)/floorplan
	@echo "floorplan: $(SYNTH_NET)"
	@TIMEFORMAT="floorplan: %0R s"; time $(RUN_OPENROAD) flow/floorplan.tcl > $(FLOW_LOG)/floorplan.log \
	    || { tail -20 $(FLOW_LOG)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|scan|macros):" $(FLOW_LOG)/floorplan.log

$(STAMPS)/place: $(FLOORPLAN) FORCE
	$(call write_stamp,$(FLOW_TOOL),$(FLOORPLAN) flow/place.tcl flow/scan_stitch.tcl $(VIEWS) $(FUNC_SDC) \
	    $(BUILD)/synth/synchronizers.txt $$FLOW_HOME/platforms/asap7/setRC.tcl)

$(PLACED): $(STAMPS)/place
	@echo "place: $(FLOORPLAN)"
	@TIMEFORMAT="place: %0R s"; time $(RUN_OPENROAD) flow/place.tcl > $(FLOW_LOG)/place.log \
	    || { tail -20 $(FLOW_LOG)/place.log; exit 1; }
	@grep -E "^(place|scan):" $(FLOW_LOG)/place.log
	@head -5 $(BUILD)/reports/place_timing.txt

# ---------------------------------------------------------------------------
# Clock tree, routing and the final layout
# ---------------------------------------------------------------------------

CTS_DB    := $(BUILD)/cts.odb
ROUTED    := $(BUILD)/route.odb
SWAPPED   := $(BUILD)/swapped.odb
REPAIRED  := $(BUILD)/repaired.odb
FINAL_DIR := $(BUILD)/final
FINAL_DB  := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
PYTHON_EXE ?= python3
CTS_REPORT   := $(BUILD)/reports/cts_func_SS_FF_summary.txt
FINAL_REPORT := $(BUILD)/reports/final_func_SS_FF_summary.txt

.PHONY: cts route swap repair final gds flow

cts: $(CTS_DB) $(CTS_REPORT)
route: $(ROUTED)
swap: $(SWAPPED)
repair: $(REPAIRED)
final: $(FINAL_DB) $(FINAL_REPORT)
gds: $(FINAL_GDS)
flow: $(CTS_REPORT) $(FINAL_REPORT) $(FINAL_GDS)

$(STAMPS)/cts: $(PLACED) FORCE
	$(call write_stamp,$(FLOW_TOOL),$(PLACED) flow/cts.tcl flow/shift_hold.tcl flow/port_references.tcl $(VIEWS) $(FUNC_SDC) \
	    $(SHIFT_SDC) $$FLOW_HOME/platforms/asap7/setRC.tcl)

$(CTS_DB): $(STAMPS)/cts
	@echo "cts: $(PLACED)"
	@TIMEFORMAT="cts: %0R s"; time $(RUN_OPENROAD) flow/cts.tcl > $(FLOW_LOG)/cts.log \
	    || { tail -20 $(FLOW_LOG)/cts.log; exit 1; }
	@grep -E "^cts: [a-z]" $(FLOW_LOG)/cts.log | grep -v " clocked by "
	@TIMEFORMAT="shift_hold: %0R s"; time $(RUN_OPENROAD) flow/shift_hold.tcl > $(FLOW_LOG)/shift_hold.log \
	    || { tail -20 $(FLOW_LOG)/shift_hold.log; exit 1; }
	@grep -E "^shift_hold: " $(FLOW_LOG)/shift_hold.log

$(CTS_REPORT): $(CTS_DB) flow/report.tcl
	$(call stage_reports,cts,$(CTS_DB),)

# Timing, trees and cells of a stage's database in both modes at SS and FF, and the clock slew at TT
define stage_reports
	@rm -f $(BUILD)/reports/$(1)_*_summary.txt
	@for view in func:SS,FF shift:SS,FF func:TT; do \
	    mode=$${view%:*}; corners=$${view#*:}; corners=$${corners/,/ }; \
	    STAGE=$(1) DATABASE=$(2) SPEF=$(3) MODE=$$mode CORNERS="$$corners" THREADS=3 \
	        $(RUN_OPENROAD) flow/report.tcl > $(FLOW_LOG)/report_$(1)_$${mode}_$${corners/ /_}.log 2>&1 & \
	done; wait
	@for view in func_SS_FF shift_SS_FF func_TT; do \
	    file=$(BUILD)/reports/$(1)_$${view}_summary.txt; \
	    [ -f $$file ] || { echo "$(1): report $$view missing, see $(FLOW_LOG)"; exit 1; }; \
	    grep -E "WNS|TNS|failing|clock " $$file | sed "s/^/$(1) $$view: /"; \
	done
endef

$(STAMPS)/route: $(CTS_DB) FORCE
	$(call write_stamp,$(FLOW_TOOL),$(CTS_DB) flow/route.tcl flow/port_references.tcl $(VIEWS) $(FUNC_SDC) \
	    $$FLOW_HOME/platforms/asap7/setRC.tcl)

$(ROUTED): $(STAMPS)/route
	@echo "route: $(CTS_DB)"
	@TIMEFORMAT="route: %0R s"; time $(RUN_OPENROAD) flow/route.tcl > $(FLOW_LOG)/route.log \
	    || { tail -20 $(FLOW_LOG)/route.log; exit 1; }
	@grep -E "^(route|global_route): " $(FLOW_LOG)/route.log

# Setup repair on the routed database's extracted wires by swaps to SLVT twins, which keep every wire
$(STAMPS)/swap: $(ROUTED) FORCE
	$(call write_stamp,$(FLOW_TOOL),$(ROUTED) flow/vt_swap.tcl flow/port_references.tcl $(VIEWS) $(FUNC_SDC) \
	    $$FLOW_HOME/platforms/asap7/rcx_patterns.rules)

$(SWAPPED): $(STAMPS)/swap
	@echo "swap: $(ROUTED)"
	@TIMEFORMAT="swap: %0R s"; time $(RUN_OPENROAD) flow/vt_swap.tcl > $(FLOW_LOG)/vt_swap.log \
	    || { tail -20 $(FLOW_LOG)/vt_swap.log; exit 1; }
	@grep -E "^vt_swap: " $(FLOW_LOG)/vt_swap.log

# Last repair on the swapped database's extracted wires: slew, capacitance, setup and hold, with the unchanged
# cells locked and only the nets whose pins changed routed again (flow/repair_routed.tcl). Run r09's routed
# database had one pin over the slew limit at sign-off (a lane clock gate's SE at the end of a 107 um scan-enable
# branch), which the route stage's estimate had not shown, and 7.6 ps of hold at FF against the 8 ps aimed at.
REPAIR_SETUP_MARGIN_PS ?= 5
REPAIR_HOLD_MARGIN_PS  ?= 8
# Clock buffer and gate inputs over 60 ps at SS on extracted wires get a buffer halfway (about 55 ps at TT, under
# the specification's 60 ps)
REPAIR_CLOCK_SLEW_PS   ?= 60
$(STAMPS)/repair: $(SWAPPED) FORCE
	$(call write_stamp,$(FLOW_TOOL); echo margins $(REPAIR_SETUP_MARGIN_PS) $(REPAIR_HOLD_MARGIN_PS) \
	    $(REPAIR_CLOCK_SLEW_PS),$(SWAPPED) flow/repair_routed.tcl flow/port_references.tcl $(VIEWS) $(FUNC_SDC) $(SHIFT_SDC) \
	    $$FLOW_HOME/platforms/asap7/setRC.tcl $$FLOW_HOME/platforms/asap7/rcx_patterns.rules)

$(REPAIRED): $(STAMPS)/repair
	@echo "repair: $(SWAPPED)"
	@TIMEFORMAT="repair: %0R s"; time INPUT_DB=$(SWAPPED) OUTPUT_DB=$@ SETUP_MARGIN_PS=$(REPAIR_SETUP_MARGIN_PS) \
	    HOLD_MARGIN_PS=$(REPAIR_HOLD_MARGIN_PS) CLOCK_SLEW_PS=$(REPAIR_CLOCK_SLEW_PS) \
	    $(RUN_OPENROAD) flow/repair_routed.tcl > $(FLOW_LOG)/repair.log \
	    || { tail -20 $(FLOW_LOG)/repair.log; rm -f $@; exit 1; }
	@grep -E "^repair_routed: +(func|shift)|^repair_routed: (instances|nets|routing|banned|clock)" $(FLOW_LOG)/repair.log

# Release 2.1, whose make sets TOUCHUP=1: the touch-up judges the repaired database on its own extracted wires and
# buffers each clock tree pin over TOUCHUP_CLOCK_SLEW_PS at TOUCHUP_CLOCK_CORNERS, and each input over its slew
# limit at SS or FF, routing only the nets that change (flow/touchup.tcl). The routed repair judges slews before
# its last detailed route: run r27 ended with two clock buffer inputs at 62.3 ps at TT, and run r28 with a clock
# gate's SE at 332.7 ps at FF. Release 2.0 takes it with make signoff-2.0 TOUCHUP=1; without it, release 2.0 and
# release 1.x read their repaired databases as they were built.
TOUCHED := $(BUILD)/touched.odb
TOUCHUP_CLOCK_SLEW_PS ?= 59
TOUCHUP_CLOCK_CORNERS ?= TT
TOUCHUP ?= 0
FINAL_INPUT_DB := $(if $(filter 1,$(TOUCHUP)),$(TOUCHED),$(REPAIRED))
.PHONY: touchup
touchup: $(TOUCHED)

$(STAMPS)/touchup: $(REPAIRED) FORCE
	$(call write_stamp,$(FLOW_TOOL); echo clock $(TOUCHUP_CLOCK_SLEW_PS) $(TOUCHUP_CLOCK_CORNERS),$(REPAIRED) \
	    $(BUILD)/repaired.spef flow/touchup.tcl flow/port_references.tcl $(VIEWS) $(FUNC_SDC) \
	    $$FLOW_HOME/platforms/asap7/setRC.tcl)

$(TOUCHED): $(STAMPS)/touchup
	@echo "touchup: $(REPAIRED)"
	@TIMEFORMAT="touchup: %0R s"; time INPUT_DB=$(REPAIRED) INPUT_SPEF=$(BUILD)/repaired.spef OUTPUT_DB=$@ \
	    TOUCHUP_CLOCK_SLEW_PS=$(TOUCHUP_CLOCK_SLEW_PS) TOUCHUP_CLOCK_CORNERS="$(TOUCHUP_CLOCK_CORNERS)" \
	    $(RUN_OPENROAD) flow/touchup.tcl > $(FLOW_LOG)/touchup.log || { tail -20 $(FLOW_LOG)/touchup.log; rm -f $@; exit 1; }
	@grep -E "^touchup: " $(FLOW_LOG)/touchup.log | grep -vE " after |available, waiting"

$(STAMPS)/final: $(FINAL_INPUT_DB) FORCE
	$(call write_stamp,$(FLOW_TOOL),$(FINAL_INPUT_DB) flow/final.tcl flow/port_references.tcl $(VIEWS) $(FUNC_SDC) \
	    $$FLOW_HOME/platforms/asap7/setRC.tcl $$FLOW_HOME/platforms/asap7/rcx_patterns.rules)

$(FINAL_DB): $(STAMPS)/final
	@echo "final: $(FINAL_INPUT_DB)"
	@TIMEFORMAT="final: %0R s"; time FINAL_INPUT=$(FINAL_INPUT_DB) $(RUN_OPENROAD) flow/final.tcl > $(FLOW_LOG)/final.log \
	    || { tail -20 $(FLOW_LOG)/final.log; exit 1; }
	@grep -E "^final: " $(FLOW_LOG)/final.log

$(FINAL_REPORT): $(FINAL_DB) flow/report.tcl
	$(call stage_reports,final,$(FINAL_DB),$(FINAL_DIR)/$(DESIGN).spef)

$(FINAL_GDS): $(FINAL_DB) flow/stream.py
	@TIMEFORMAT="gds: %0R s"; time $(NICE) $(PYTHON_EXE) flow/stream.py $(FINAL_DIR)/$(DESIGN).def $(DESIGN) $@ \
	    > $(FLOW_LOG)/stream.log || { tail -20 $(FLOW_LOG)/stream.log; exit 1; }
	@cat $(FLOW_LOG)/stream.log

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The views of release 2.1 come from the power recovery's database and those of release 2.0 (RELEASE=2.0) from
# the speed grade's, both with the grade's clock, those of release 1.2 (RELEASE=1.2) from the STATUS mend's
# functional ECO, those of release 1.1 (RELEASE=1.1) from the first functional ECO's database and those of release
# 1.0 (RELEASE=1.0) from the kit-update ECO's, all on the updated kit. VIEWS_DB can name another routed database,
# with its SPEF, GDS and netlist beside it, and VIEWS_RC and VIEWS_RULES the RC settings and extraction rules of
# its kit.
RELEASE ?= 2.1
VIEWS_GRADE :=
VIEWS_GRADE_FILE :=
ifeq ($(RELEASE),1.0)
VIEWS_DB      ?= $(BUILD)/eco/$(DESIGN).odb
else ifeq ($(RELEASE),1.1)
VIEWS_DB      ?= build/pdcch_ack/eco/$(DESIGN).odb
else ifeq ($(RELEASE),1.2)
VIEWS_DB      ?= build/pdcch_status/eco/$(DESIGN).odb
else ifeq ($(RELEASE),2.0)
VIEWS_DB      ?= build/pdcch_1228/final/$(DESIGN).odb
VIEWS_GRADE   := 1228
VIEWS_GRADE_FILE := flow/grade_1228.tcl
else ifeq ($(RELEASE),2.1)
VIEWS_DB      ?= build/pdcch_lp/final/$(DESIGN).odb
VIEWS_GRADE   := lp
VIEWS_GRADE_FILE := flow/grade_1228.tcl flow/grade_lp.tcl
else
$(error RELEASE is 1.0, 1.1, 1.2, 2.0 or 2.1, not $(RELEASE))
endif
VIEWS_SPEF    ?= $(VIEWS_DB:.odb=.spef)
VIEWS_GDS     ?= $(VIEWS_DB:.odb=.gds)
VIEWS_NETLIST ?= $(VIEWS_DB:.odb=.v)
VIEWS_RC      ?= build/kit/setRC.tcl
VIEWS_RULES   ?= build/kit/rcx_patterns.rules
VIEWS_DIR     ?= $(BUILD)/views_$(RELEASE)
VIEWS_WORK    ?= $(BUILD)/viewswork_$(RELEASE)
VIEWS_THREADS ?= 2
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift
VIEWS_FILES   := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(VIEWS_CORNERS:%=$(DESIGN)_%.lib) \
    $(VIEWS_CORNERS:%=$(DESIGN)_%.spef) $(VIEWS_MODES:%=$(DESIGN)_%.sdc) kit_update.py
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_RC=$(VIEWS_RC) VIEWS_DIR=$(VIEWS_DIR) \
    VIEWS_WORK=$(VIEWS_WORK) THREADS=$(VIEWS_THREADS) GRADE=$(VIEWS_GRADE)
VIEWS_MANIFEST := $(VIEWS_DIR)/MANIFEST.txt

.PHONY: views views-faults

# Build the views with at most three OpenROAD sessions side by side, then list them
views:
	@[ -f $(VIEWS_RULES) ] || { echo "views: $(VIEWS_RULES) not found, run make kit"; exit 1; }
	@$(MAKE) --no-print-directory -j3 $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@rm -f $(VIEWS_MANIFEST)
	@{ echo "$(DESIGN) hand-off views"; \
	  echo; \
	  echo "Database:    $(VIEWS_DB)"; \
	  echo "Parasitics:  $(VIEWS_SPEF)"; \
	  echo "Extraction:  $(VIEWS_RULES)"; \
	  echo "RC settings: $(VIEWS_RC)"; \
	  for corner in $(VIEWS_CORNERS); do \
	      lib=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib; \
	      voltage=$$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);/\1/p' $$lib); \
	      temperature=$$(sed -n 's/^ *nom_temperature *: *\([-0-9.]*\);/\1/p' $$lib); \
	      echo "Corner $$corner:   $$voltage V, $$temperature C"; \
	  done; \
	  echo; \
	  echo "The kit has one extraction rules file, so a single extraction of the database serves every corner,"; \
	  echo "and the three SPEF files are copies of it."; \
	  echo; \
	  printf "%-18s %-8s %s\n" File Corner Source; \
	  printf "%-18s %-8s %s\n" $(DESIGN).gds - "copy of $(VIEWS_GDS)"; \
	  printf "%-18s %-8s %s\n" $(DESIGN).lef - "write_abstract_lef on the database"; \
	  printf "%-18s %-8s %s\n" $(DESIGN).v - "copy of $(VIEWS_NETLIST)"; \
	  for corner in $(VIEWS_CORNERS); do \
	      printf "%-18s %-8s %s\n" $(DESIGN)_$$corner.lib $$corner \
	          "write_timing_model on the database and parasitics, $(FUNC_SDC) without set_driving_cell"; \
	  done; \
	  for corner in $(VIEWS_CORNERS); do \
	      printf "%-18s %-8s %s\n" $(DESIGN)_$$corner.spef $$corner "copy of the parasitics"; \
	  done; \
	  for mode in $(VIEWS_MODES); do \
	      printf "%-18s %-8s %s\n" $(DESIGN)_$$mode.sdc all \
	          "write_sdc of constraints/$(DESIGN)_$$mode.sdc read on the database with SS, TT and FF loaded"; \
	  done; \
	  printf "%-18s %-8s %s\n" kit_update.py - "copy of flow/kit_update.py"; \
	} > $(VIEWS_MANIFEST)
	@echo "views: SPEF at SS, TT and FF are copies of one extraction, $(VIEWS_SPEF), with $(VIEWS_RULES)"
	@echo "views: $(VIEWS_MANIFEST) lists each view with its source and corner"
	@ls -l $(VIEWS_DIR)

$(VIEWS_RC):
	@echo "views: $@ not found, run make kit"; exit 1

# The SPEF and netlist are written with the database
$(VIEWS_SPEF) $(VIEWS_NETLIST): $(VIEWS_DB) ;

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/kit_update.py: flow/kit_update.py
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DB) flow/abstract_lef.tcl flow/views_inputs.tcl
	@mkdir -p $(VIEWS_WORK)
	@TIMEFORMAT="views lef: %0R s"; time $(VIEWS_ENV) $(RUN_OPENROAD) flow/abstract_lef.tcl \
	    > $(VIEWS_WORK)/abstract_lef.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract_lef.log; exit 1; }
	@grep "^abstract_lef:" $(VIEWS_WORK)/abstract_lef.log

# One session a corner, since with several corners loaded every view gets the slow corner's clock-to-output
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_RC) flow/abstract.tcl flow/views_inputs.tcl $(VIEWS) $(VIEWS_GRADE_FILE) \
    $(FUNC_SDC)
	@mkdir -p $(VIEWS_WORK)
	@TIMEFORMAT="views $*: %0R s"; time CORNER=$* $(VIEWS_ENV) $(RUN_OPENROAD) flow/abstract.tcl \
	    > $(VIEWS_WORK)/abstract_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract_$*.log; exit 1; }
	@grep "^abstract:" $(VIEWS_WORK)/abstract_$*.log

# Write each mode's constraints with every value resolved, then check that they stand alone
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_RC) constraints/$(DESIGN)_%.sdc flow/views_sdc.tcl \
    flow/views_inputs.tcl $(VIEWS) $(VIEWS_GRADE_FILE) scripts/views/check_sdc.tcl
	@mkdir -p $(VIEWS_WORK)
	@TIMEFORMAT="views $* constraints: %0R s"; time MODE=$* $(VIEWS_ENV) $(RUN_OPENROAD) flow/views_sdc.tcl \
	    > $(VIEWS_WORK)/views_sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/views_sdc_$*.log; exit 1; }
	@grep "^views_sdc:" $(VIEWS_WORK)/views_sdc_$*.log
	tclsh scripts/views/check_sdc.tcl $@

# Views of two releases, each built by make views: release 2.0 against release 2.1 unless VIEWS_OLD and VIEWS_NEW
# name others
VIEWS_OLD ?= 2.0
VIEWS_NEW ?= 2.1
.PHONY: views-compare
views-compare:
	@$(PYTHON_EXE) scripts/views/compare_views.py $(BUILD)/views_$(VIEWS_OLD) $(BUILD)/views_$(VIEWS_NEW) \
	    | tee $(BUILD)/views_compare_$(VIEWS_OLD)_$(VIEWS_NEW).txt

# Clock latency and the worst arc of each port group in a release's Liberty views, built by make views
.PHONY: views-summary views-summary-faults
views-summary:
	@set -o pipefail; $(PYTHON_EXE) scripts/views/liberty_summary.py $(VIEWS_DIR) \
	    | tee $(BUILD)/views_summary_$(RELEASE).txt

# The summary on two bad inputs: a view without its time unit, and a folder without its TT view
views-summary-faults:
	@rm -rf $(VIEWS_WORK)/summary_faults
	@mkdir -p $(VIEWS_WORK)/summary_faults/no_unit $(VIEWS_WORK)/summary_faults/no_tt
	@for corner in SS TT FF; do \
	    ln -s $(abspath $(VIEWS_DIR))/$(DESIGN)_$$corner.lib $(VIEWS_WORK)/summary_faults/no_unit/; done
	@rm $(VIEWS_WORK)/summary_faults/no_unit/$(DESIGN)_SS.lib
	@sed '/time_unit/d' $(VIEWS_DIR)/$(DESIGN)_SS.lib > $(VIEWS_WORK)/summary_faults/no_unit/$(DESIGN)_SS.lib
	@for corner in SS FF; do ln -s $(abspath $(VIEWS_DIR))/$(DESIGN)_$$corner.lib $(VIEWS_WORK)/summary_faults/no_tt/; done
	@for case in no_unit no_tt; do \
	    if $(PYTHON_EXE) scripts/views/liberty_summary.py $(VIEWS_WORK)/summary_faults/$$case \
	        > $(VIEWS_WORK)/summary_faults/$$case.log 2>&1; then \
	        echo "FAIL views-summary-faults: $$case passed"; exit 1; fi; \
	    echo "refused $$case: $$(grep FAIL $(VIEWS_WORK)/summary_faults/$$case.log | head -1)"; \
	done
	@echo "PASS views-summary-faults: 2 of 2 bad inputs refused"

# Fail unless the check refuses case $(1), file $(2), with message $(3)
VIEWS_FAULTS := $(VIEWS_WORK)/faults
define views_refused
	@echo "views-faults: $(1)"
	@if tclsh scripts/views/check_sdc.tcl $(2) > $(VIEWS_FAULTS)/$(1).log 2>&1; then \
	    echo "views-faults: $(1) passed a bad input"; exit 1; \
	elif ! grep -q -E -- "$(3)" $(VIEWS_FAULTS)/$(1).log; then \
	    echo "views-faults: $(1) failed without '$(3)', see $(VIEWS_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -E -- "$(3)|^FAIL" $(VIEWS_FAULTS)/$(1).log | sed 's/^ *//; s/^/    /'
endef

views-faults: $(VIEWS_DIR)/$(DESIGN)_func.sdc
	@rm -rf $(VIEWS_FAULTS)
	@mkdir -p $(VIEWS_FAULTS)
	@echo "views-faults: the written functional constraints must pass"
	@tclsh scripts/views/check_sdc.tcl $< | sed 's/^/    /'

	@{ cat $<; echo "source clock_arrival.tcl"; } > $(VIEWS_FAULTS)/sourced.sdc
	$(call views_refused,sourced,$(VIEWS_FAULTS)/sourced.sdc,sources another file: source clock_arrival.tcl)
	@{ cat $<; echo 'set_load $$port_load [get_ports {dec_valid}]'; } > $(VIEWS_FAULTS)/variable.sdc
	$(call views_refused,variable,$(VIEWS_FAULTS)/variable.sdc,Tcl variable .port_load is not resolved)
	@{ cat $<; echo 'set_max_delay [expr {0.9 * 1000}] -from [get_ports {core_rst_n}]'; } > $(VIEWS_FAULTS)/expression.sdc
	$(call views_refused,expression,$(VIEWS_FAULTS)/expression.sdc,expression .expr \.\.\.. is not resolved)
	@{ cat $<; echo 'set_load 5*2 [get_ports {dec_valid}]'; } > $(VIEWS_FAULTS)/product.sdc
	$(call views_refused,product,$(VIEWS_FAULTS)/product.sdc,value '5\*2' is neither a number)
	@{ cat $<; echo 'set_false_path -from [get_ports {core_rst_n}'; } > $(VIEWS_FAULTS)/open.sdc
	$(call views_refused,open,$(VIEWS_FAULTS)/open.sdc,command is not complete at the end of the file)
	@grep "^#" $< > $(VIEWS_FAULTS)/no_clock.sdc
	$(call views_refused,no-clock,$(VIEWS_FAULTS)/no_clock.sdc,no create_clock in the file)
	$(call views_refused,missing,$(VIEWS_FAULTS)/missing.sdc,file not found)
	$(call views_refused,project-constraints,$(FUNC_SDC),sources another file)
	@echo "PASS views-faults: 8 bad inputs failed, the written constraints passed"

# Release 1.1: the frozen design on the installed kit, the kit-update ECO and the functional ECO on the updated kit,
# each followed by the project's own checks; fails where any of them fails, after all three have run. Release 1.0
# is the first two, and release 1.2 all three and the STATUS mend's functional ECO (mk/status.mk). make signoff is
# release 2.1's (mk/power.mk), make signoff-2.0 release 2.0's (mk/grade.mk).
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-frozen signoff-eco
signoff-1.2:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-status || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-1.2: failed, see above"; \
	else echo "signoff-1.2: releases 1.0 and 1.1 and the STATUS mend's functional ECO passed"; fi; \
	exit $$status

signoff-1.1:
	@status=0; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-ack || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-1.1: failed, see above"; \
	else echo "signoff-1.1: frozen design, kit-update ECO and functional ECO passed"; fi; \
	exit $$status

signoff-1.0:
	@status=0; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-1.0: failed, see above"; \
	else echo "signoff-1.0: frozen design and kit-update ECO passed"; fi; \
	exit $$status

signoff-frozen: flow
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_FLAGS) > $(FLOW_LOG)/signoff.log 2>&1 || status=1; \
	grep -vE "^\s*pass" $(FLOW_LOG)/signoff.log | tail -80; \
	$(MAKE) --no-print-directory xstate || status=1; \
	$(MAKE) --no-print-directory latency || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory report-checks SPEF_SS=$(FINAL_DIR)/$(DESIGN).spef SPEF_FF=$(FINAL_DIR)/$(DESIGN).spef \
	    || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-frozen: failed, see above and $(FLOW_LOG)/signoff.log"; fi; \
	exit $$status

# The ECO database on the updated kit: sign-off with signoff/pdcch_eco.toml, the ECO's own checks against the
# frozen database, and the project's checks on the ECO's database and parasitics, in a checks folder of its own
signoff-eco: eco
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j 8 $(SIGNOFF_FLAGS) > $(FLOW_LOG)/signoff_eco.log 2>&1 || status=1; \
	grep -vE "^\s*pass" $(FLOW_LOG)/signoff_eco.log | tail -80; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory xstate CHECKS=build/checks_eco || status=1; \
	$(MAKE) --no-print-directory latency CHECKS=build/checks_eco || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECKS=build/checks_eco SCAN_DATABASE=$(ECO_DB) || status=1; \
	$(MAKE) --no-print-directory report-checks CHECKS=build/checks_eco REPORT_DATABASE=$(ECO_DB) \
	    SPEF_SS=$(ECO_DIR)/$(DESIGN).spef SPEF_FF=$(ECO_DIR)/$(DESIGN).spef || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-eco: failed, see above and $(FLOW_LOG)/signoff_eco.log"; fi; \
	exit $$status

# Fail on an unconstrained endpoint, an unmatched constraint, an illegal macro or a loose supply, in both modes
flow-checks: $(PLACED)
	MODE=func DATABASE=$(PLACED) $(RUN_OPENROAD) flow/checks.tcl | tee $(FLOW_LOG)/checks_func.log | grep -E "^(checks|pass|FAIL|  )"
	MODE=shift DATABASE=$(PLACED) $(RUN_OPENROAD) flow/checks.tcl | tee $(FLOW_LOG)/checks_shift.log | grep -E "^(checks|pass|FAIL|  )"

check-floorplan: $(PLACED)
	DATABASE=$(PLACED) $(RUN_OPENROAD) scripts/check_floorplan.tcl | tee $(FLOW_LOG)/check_floorplan.log \
	    | grep -E "^(check_floorplan|pass|FAIL|  )"

# Early sign-off of a placed database, by default release 1.0's
EARLY_CONFIG   ?= signoff/$(DESIGN).toml
EARLY_DATABASE ?= $(PLACED)
EARLY_OUT      ?= $(BUILD)/signoff_early
EARLY_JOBS     ?= $(or $(THREADS),8)
signoff-early: $(EARLY_DATABASE)
	$(SIGNOFF) run $(EARLY_CONFIG) -j $(EARLY_JOBS) --early $(EARLY_DATABASE) --out $(EARLY_OUT) | tail -40

# Release 2.1, which make signoff builds, placed in a folder of its own (mk/power.mk), with the checks above and an
# early sign-off. The checks run from that folder, since they read the placement's reports and scan chains there,
# and each runs after another has failed, so that one CI run shows every verdict.
ci-flow: lp-ci-place
	@status=0; \
	$(LP_CI_MAKE) flow-checks || status=1; \
	FIXED_OUTLINE=1 $(LP_CI_MAKE) check-floorplan || status=1; \
	$(MAKE) --no-print-directory signoff-early EARLY_CONFIG=signoff/pdcch_lp.toml EARLY_DATABASE=$(LP_CI_PLACED) \
	    EARLY_OUT=$(LP_CI_EARLY) || status=1; \
	if [ $$status -ne 0 ]; then echo "ci-flow: release 2.1 failed, see above and $(LP_CI_DIR)/log"; \
	else echo "ci-flow: release 2.1 passed"; fi; \
	exit $$status

# Regenerate the committed dont-use list from the kit's Liberty
dont-use:
	tclsh flow/dont_use.tcl > flow/dont_use.txt

clean-flow:
	rm -rf $(STAMPS) $(BUILD)/synth $(BUILD)/scan $(BUILD)/reports $(FLOW_LOG) $(BUILD)/*.odb $(BUILD)/*.sdc \
	    $(BUILD)/signoff_early $(FINAL_DIR)

include mk/checks.mk
include mk/tests.mk
include mk/kit.mk
include mk/eco.mk
include mk/ack_eco.mk
include mk/status.mk
include mk/grade.mk
include mk/power.mk
include mk/pins.mk
include mk/rebuild.mk
