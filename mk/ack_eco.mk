# Functional ECO of release 1.1

ACK_DIR       := build/pdcch_ack
ACK_PATCHES   := eco/ack_rtl.patch eco/ack_tb.patch
ACK_RTL_NAMES := $(notdir $(RTL_FILES))
ACK_RTL       := $(addprefix $(ACK_DIR)/rtl/,$(ACK_RTL_NAMES))
ACK_TB        := $(ACK_DIR)/tb/pdcch_tb.sv
ACK_SOURCES   := $(ACK_DIR)/sources.sha256
ACK_DESIGN    := $(ACK_DIR)/design.json
ACK_SYNTH     := $(ACK_DIR)/synth/$(DESIGN).v
ACK_ECO_DIR   := $(ACK_DIR)/eco
ACK_EDITED    := $(ACK_ECO_DIR)/edited.odb
ACK_REPAIRED  := $(ACK_ECO_DIR)/repaired.odb
ACK_DB        := $(ACK_ECO_DIR)/$(DESIGN).odb
ACK_GDS       := $(ACK_ECO_DIR)/$(DESIGN).gds
ACK_LOG       := $(ACK_DIR)/log
ACK_CHECKS    := build/ackchecks

.PHONY: ack-sources ack-synth ack-eco ack-bench ack-bench-1.0

# Copy the RTL and the bench with the patches applied; a file is rewritten only when its content changes
ack-sources: $(ACK_SOURCES)

$(ACK_SOURCES): FORCE
	@rm -rf $(ACK_DIR)/patched && mkdir -p $(ACK_DIR)/patched/rtl $(ACK_DIR)/patched/tb $(ACK_DIR)/rtl $(ACK_DIR)/tb
	@cp $(RTL_FILES) $(ACK_DIR)/patched/rtl/
	@cp -r tb/pdcch_tb.sv tb/run_bench.sh tb/models $(ACK_DIR)/patched/tb/
	@for patch in $(ACK_PATCHES); do \
	    patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(ACK_DIR)/patched < $$patch \
	        || { echo "ack-sources: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ACK_DIR)/patched && for file in rtl/*.sv tb/pdcch_tb.sv tb/run_bench.sh tb/models/*; do \
	    mkdir -p ../$$(dirname $$file); cmp -s $$file ../$$file || cp $$file ../$$file; \
	done
	@ln -sfn $(CURDIR)/tests $(ACK_DIR)/tests
	@rm -rf $(ACK_DIR)/patched
	@$(PYTHON_EXE) flow/ack_design.py signoff/design.json $(ACK_DIR) $(ACK_DIR)/design.json
	$(call write_stamp,cat $(ACK_PATCHES),$(ACK_RTL) $(ACK_TB))

# Synthesize the patched RTL with the frozen flow's script and settings, in a folder of its own, since the script
# writes into build/pdcch of the folder that it runs in
$(STAMPS)/ack_synth: $(ACK_SOURCES) FORCE
	$(call write_stamp,$(YOSYS) -V,$(ACK_RTL) flow/synth.tcl $(VIEWS))

$(ACK_SYNTH): $(STAMPS)/ack_synth
	@rm -rf $(ACK_DIR)/synthwork && mkdir -p $(ACK_DIR)/synthwork $(ACK_LOG) $(@D)
	@ln -s $(CURDIR)/flow $(ACK_DIR)/synthwork/flow
	@echo "ack synth: $(words $(ACK_RTL)) RTL files of $(ACK_DIR)/rtl"
	@TIMEFORMAT="ack synth: %0R s"; time (cd $(ACK_DIR)/synthwork && \
	    RTL_FILES="$(addprefix $(CURDIR)/,$(ACK_RTL))" TMPDIR=/tmp $(NICE) $(YOSYS) -q -l $(CURDIR)/$(ACK_LOG)/synth.log \
	    -c flow/synth.tcl > /dev/null)
	@cp $(ACK_DIR)/synthwork/build/$(DESIGN)/synth/synchronizers.txt $(@D)/
	@cp $(ACK_DIR)/synthwork/build/$(DESIGN)/reports/synth_stat.txt $(@D)/
	@cp $(ACK_DIR)/synthwork/build/$(DESIGN)/synth/$(DESIGN).v $@
	@grep -E "cells$$|DFF|Chip area" $(@D)/synth_stat.txt

ack-synth: $(ACK_SYNTH)

# Cones of the registers whose next state the patch changes, from the patched synthesized netlist
ACK_REGISTERS := reg_ack$$_SDFFE_PP0P_
ACK_CONES     := $(ACK_ECO_DIR)/cones.tcl

$(ACK_CONES): $(ACK_SYNTH) $(SYNTH_NET) flow/ack_cone.py
	@mkdir -p $(@D) $(ACK_LOG)
	@$(PYTHON_EXE) flow/ack_cone.py --frozen $(SYNTH_NET) --patched $(ACK_SYNTH) \
	    $(addprefix --register ,'$(ACK_REGISTERS)') --out $@ > $(ACK_LOG)/ack_cone.log \
	    || { cat $(ACK_LOG)/ack_cone.log; exit 1; }
	@cat $(ACK_LOG)/ack_cone.log

# The edit starts from the kit-update ECO database, on the updated kit
ACK_STAMP := $(STAMPS)/ack_eco
ACK_ENV    = DONT_USE=$(ECO_KIT)/dont_use.txt RC_TCL=$(ECO_KIT)/setRC.tcl RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
    THREADS=$(ECO_STAGE_THREADS)

$(ACK_STAMP): $(ECO_DB) $(ACK_CONES) kit FORCE
	$(call write_stamp,$(OPENROAD) -version,$(ECO_DB) $(ACK_CONES) flow/ack_eco.tcl flow/repair_routed.tcl \
	    flow/final.tcl $(VIEWS) $(FUNC_SDC) $(SHIFT_SDC) $(ECO_KIT)/dont_use.txt $(ECO_KIT)/setRC.tcl \
	    $(ECO_KIT)/rcx_patterns.rules)

$(ACK_EDITED): $(ACK_STAMP)
	@mkdir -p $(ACK_ECO_DIR)/reports $(ACK_LOG)
	@echo "ack eco: $(ECO_DB) on the updated kit"
	@TIMEFORMAT="ack eco edit: %0R s"; time INPUT_DB=$(ECO_DB) OUTPUT_DB=$@ CONES=$(ACK_CONES) \
	    REPORT_DIR=$(ACK_ECO_DIR)/reports $(ACK_ENV) $(RUN_OPENROAD) flow/ack_eco.tcl > $(ACK_LOG)/ack_edit.log \
	    || { tail -20 $(ACK_LOG)/ack_edit.log; rm -f $@; exit 1; }
	@grep -E "^ack_eco: " $(ACK_LOG)/ack_edit.log

# Repair only where the edit calls for it, and route the nets without wires, with the kit-update ECO's margins
$(ACK_REPAIRED): $(ACK_EDITED)
	@TIMEFORMAT="ack eco repair: %0R s"; time INPUT_DB=$(ACK_EDITED) OUTPUT_DB=$@ REPORT_DIR=$(ACK_ECO_DIR)/reports \
	    SWAP_BANNED=0 SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(ACK_ENV) \
	    $(RUN_OPENROAD) flow/repair_routed.tcl > $(ACK_LOG)/ack_repair.log \
	    || { tail -20 $(ACK_LOG)/ack_repair.log; rm -f $@; exit 1; }
	@grep -E "^repair_routed: (before|after|instances|banned|nets|routing|[a-z]+ [a-z]+ WNS)|^repair_routed: +(func|shift)" \
	    $(ACK_LOG)/ack_repair.log

$(ACK_DB): $(ACK_REPAIRED)
	@TIMEFORMAT="ack eco final: %0R s"; time FINAL_INPUT=$(ACK_REPAIRED) FINAL_DIR=$(ACK_ECO_DIR) \
	    FINAL_REPORT_DIR=$(ACK_ECO_DIR)/reports $(ACK_ENV) $(RUN_OPENROAD) flow/final.tcl > $(ACK_LOG)/ack_final.log \
	    || { tail -20 $(ACK_LOG)/ack_final.log; exit 1; }
	@grep -E "^final: " $(ACK_LOG)/ack_final.log

$(ACK_GDS): $(ACK_DB) flow/stream.py
	@TIMEFORMAT="ack eco gds: %0R s"; time $(NICE) $(PYTHON_EXE) flow/stream.py $(ACK_ECO_DIR)/$(DESIGN).def $(DESIGN) $@ \
	    > $(ACK_LOG)/ack_stream.log || { tail -20 $(ACK_LOG)/ack_stream.log; exit 1; }
	@cat $(ACK_LOG)/ack_stream.log

ack-eco: $(ACK_GDS)

# ---------------------------------------------------------------------------
# Checks of the functional ECO against the kit-update ECO database
# ---------------------------------------------------------------------------

ACK_SHARE_LIMIT_PCT := 0.1
ACK_FAULTS          := $(ACK_CHECKS)/faults
ACK_CHECK_ENV        = BANNED=$(BANNED) SHARE_LIMIT_PCT=$(ACK_SHARE_LIMIT_PCT) THREADS=$(ECO_THREADS)

.PHONY: ack-eco-checks ack-eco-checks-faults signoff-ack

# Banned instances, changed share, macros and pins of the functional ECO
ack-eco-checks:
	@mkdir -p $(ACK_CHECKS)
	@set -o pipefail; FROZEN_DB=$(ECO_DB) ECO_DB=$(ACK_DB) REPORT_DIR=$(ACK_CHECKS) $(ACK_CHECK_ENV) \
	    $(ECO_OPENROAD) scripts/eco/eco_checks.tcl 2>&1 | tee $(ACK_CHECKS)/eco_checks.log | grep -E "^(eco_|PASS|FAIL)"
	@verdicts=$$(grep -c -E "^(PASS|FAIL) eco_" $(ACK_CHECKS)/eco_checks.log); \
	[ $$verdicts -eq 4 ] || { echo "FAIL ack-eco-checks: $$verdicts of 4 verdicts, see $(ACK_CHECKS)/eco_checks.log"; exit 1; }
	@sed -n 's/^  \(added\|removed\|resized\|moved\) /ack-eco-checks: \1 /p' $(ACK_CHECKS)/eco_changes.txt

# The kit-update ECO database against itself must pass, and a few moved cells must break the share
ack-eco-checks-faults:
	@[ -f $(BANNED) ] || { echo "ack-eco-checks-faults: $(BANNED) not found, run make kit"; exit 1; }
	@rm -rf $(ACK_FAULTS) && mkdir -p $(ACK_FAULTS)
	@echo "ack-eco-checks-faults: the kit-update ECO database against itself must pass"
	@FROZEN_DB=$(ECO_DB) ECO_DB=$(ECO_DB) REPORT_DIR=$(ACK_FAULTS)/unchanged $(ACK_CHECK_ENV) \
	    $(ECO_OPENROAD) scripts/eco/eco_checks.tcl > $(ACK_FAULTS)/unchanged.log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(ACK_FAULTS)/unchanged.log; exit 1; }
	@grep -E "^PASS " $(ACK_FAULTS)/unchanged.log | sed 's/^/    /'
	@START=$(ECO_DB) BANNED=$(BANNED) OUT=$(ACK_FAULTS) ONLY=moved_few THREADS=$(ECO_THREADS) \
	    $(ECO_OPENROAD) scripts/eco/fault_databases.tcl > $(ACK_FAULTS)/fault_databases.log 2>&1 \
	    || { tail -n 5 $(ACK_FAULTS)/fault_databases.log; exit 1; }
	@grep "^fault_databases: moved_few" $(ACK_FAULTS)/fault_databases.log | sed 's/^/    /'
	@echo "ack-eco-checks-faults: moved-few"
	@if FROZEN_DB=$(ECO_DB) ECO_DB=$(ACK_FAULTS)/moved_few.odb REPORT_DIR=$(ACK_FAULTS)/moved_few $(ACK_CHECK_ENV) \
	    $(ECO_OPENROAD) scripts/eco/eco_checks.tcl > $(ACK_FAULTS)/moved_few.log 2>&1; then \
	    echo "ack-eco-checks-faults: moved-few passed a bad input"; exit 1; fi
	@grep -q -E "FAIL eco_changes: .*share 0\.[0-9]+% is over 0.1%" $(ACK_FAULTS)/moved_few.log \
	    || { echo "ack-eco-checks-faults: moved-few failed for another reason, see $(ACK_FAULTS)/moved_few.log"; exit 1; }
	@[ $$(grep -c "^FAIL " $(ACK_FAULTS)/moved_few.log) -eq 1 ] \
	    || { echo "ack-eco-checks-faults: moved-few has not 1 FAIL line, see $(ACK_FAULTS)/moved_few.log"; exit 1; }
	@grep -E "^FAIL " $(ACK_FAULTS)/moved_few.log | sed 's/^/    /'
	@echo "PASS ack-eco-checks-faults: the moved cells failed at 0.1%, the unchanged database passed"

# Sign-off of the functional ECO, its own ECO checks, and the project's checks on the patched RTL, its netlist and
# the ECO's database, in a checks folder of its own. The patched copy runs the RTL checks in its own folder.
ACK_CHECKS_PROJECT := build/checks_ack

signoff-ack: ack-eco
	@ln -sfn $(CURDIR)/scripts $(ACK_DIR)/scripts && ln -sfn $(CURDIR)/flow $(ACK_DIR)/flow
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_ack_eco.toml -j 8 $(SIGNOFF_FLAGS) > $(FLOW_LOG)/signoff_ack.log 2>&1 || status=1; \
	grep -vE "^\s*pass" $(FLOW_LOG)/signoff_ack.log | tail -80; \
	$(MAKE) --no-print-directory ack-eco-checks || status=1; \
	$(MAKE) --no-print-directory -C $(ACK_DIR) -f $(CURDIR)/mk/checks.mk xstate latency \
	    CHECKS=$(CURDIR)/$(ACK_CHECKS_PROJECT) XSTATE_NETLIST=$(CURDIR)/$(ACK_SYNTH) || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECKS=$(ACK_CHECKS_PROJECT) SCAN_DATABASE=$(ACK_DB) || status=1; \
	$(MAKE) --no-print-directory report-checks CHECKS=$(ACK_CHECKS_PROJECT) REPORT_DATABASE=$(ACK_DB) \
	    SPEF_SS=$(ACK_ECO_DIR)/$(DESIGN).spef SPEF_FF=$(ACK_ECO_DIR)/$(DESIGN).spef || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-ack: failed, see above and $(FLOW_LOG)/signoff_ack.log"; fi; \
	exit $$status
