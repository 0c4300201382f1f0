# Kit-update ECO and its checks

# Tools and databases
NICE     ?= nice
OPENROAD ?= openroad

FROZEN_DB   ?= build/pdcch/final/pdcch.odb
ECO_DB      ?= build/pdcch/eco/pdcch.odb
BANNED      ?= build/kit/banned.txt
ECO_CHECKS  ?= build/ecochecks
ECO_THREADS ?= 2

# The faults start from the frozen database, and the frozen flow's own dont-use list is one that it obeys
ECO_FAULTS      := $(ECO_CHECKS)/faults
ECO_FAULT_START ?= $(FROZEN_DB)
ECO_KEPT_BANNED ?= flow/dont_use.txt

ECO_OPENROAD = QT_QPA_PLATFORM=offscreen $(NICE) $(OPENROAD) -threads $(ECO_THREADS) -no_init -exit

.PHONY: eco eco-checks eco-checks-faults

# ECO stage folders and settings
ECO_DIR      := build/pdcch/eco
ECO_REPAIRED := $(ECO_DIR)/repaired.odb
ECO_GDS      := $(ECO_DIR)/pdcch.gds
ECO_STAMP    := build/pdcch/stamps/eco
ECO_LOG      := build/pdcch/log
ECO_KIT      := build/kit
# Repair margins on the updated parasitics: setup as the frozen flow's estimate-to-sign-off gap on routed wires,
# hold so that +6 ps is left at FF for timing inside a parent
ECO_SETUP_MARGIN_PS ?= 5
ECO_HOLD_MARGIN_PS  ?= 8
ECO_STAGE_THREADS   ?= 8
ECO_ENV = DONT_USE=$(ECO_KIT)/dont_use.txt RC_TCL=$(ECO_KIT)/setRC.tcl RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
    THREADS=$(ECO_STAGE_THREADS)

eco: $(ECO_GDS)

# Rerun the ECO when the frozen database, the updated kit or the stage's scripts change in content
$(ECO_STAMP): $(FROZEN_DB) kit FORCE
	$(call write_stamp,$(OPENROAD) -version,$(FROZEN_DB) flow/repair_routed.tcl flow/final.tcl $(VIEWS) $(FUNC_SDC) \
	    $(SHIFT_SDC) $(ECO_KIT)/dont_use.txt $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules)

$(ECO_REPAIRED): $(ECO_STAMP)
	@mkdir -p $(ECO_DIR)/reports $(ECO_LOG)
	@echo "eco: $(FROZEN_DB) on the updated kit"
	@TIMEFORMAT="eco repair: %0R s"; time INPUT_DB=$(FROZEN_DB) OUTPUT_DB=$@ REPORT_DIR=$(ECO_DIR)/reports SWAP_BANNED=1 \
	    SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(ECO_ENV) \
	    $(RUN_OPENROAD) flow/repair_routed.tcl > $(ECO_LOG)/eco_repair.log \
	    || { tail -20 $(ECO_LOG)/eco_repair.log; rm -f $@; exit 1; }
	@grep -E "^repair_routed: (before|after|instances|banned|nets|routing|[a-z]+ [a-z]+ WNS)|^repair_routed: +(func|shift)" \
	    $(ECO_LOG)/eco_repair.log

$(ECO_DB): $(ECO_REPAIRED)
	@TIMEFORMAT="eco final: %0R s"; time FINAL_INPUT=$(ECO_REPAIRED) FINAL_DIR=$(ECO_DIR) FINAL_REPORT_DIR=$(ECO_DIR)/reports \
	    $(ECO_ENV) $(RUN_OPENROAD) flow/final.tcl > $(ECO_LOG)/eco_final.log \
	    || { tail -20 $(ECO_LOG)/eco_final.log; exit 1; }
	@grep -E "^final: " $(ECO_LOG)/eco_final.log

$(ECO_GDS): $(ECO_DB) flow/stream.py
	@TIMEFORMAT="eco gds: %0R s"; time $(NICE) $(PYTHON_EXE) flow/stream.py $(ECO_DIR)/pdcch.def pdcch $@ \
	    > $(ECO_LOG)/eco_stream.log || { tail -20 $(ECO_LOG)/eco_stream.log; exit 1; }
	@cat $(ECO_LOG)/eco_stream.log

# Banned instances, changed share, macros and pins of ECO_DB against FROZEN_DB
eco-checks:
	@mkdir -p $(ECO_CHECKS)
	@set -o pipefail; FROZEN_DB=$(FROZEN_DB) ECO_DB=$(ECO_DB) BANNED=$(BANNED) REPORT_DIR=$(ECO_CHECKS) THREADS=$(ECO_THREADS) \
	    $(ECO_OPENROAD) scripts/eco/eco_checks.tcl 2>&1 | tee $(ECO_CHECKS)/eco_checks.log | grep -E "^(eco_|PASS|FAIL)"
	@verdicts=$$(grep -c -E "^(PASS|FAIL) eco_" $(ECO_CHECKS)/eco_checks.log); \
	[ $$verdicts -eq 4 ] || { echo "FAIL eco-checks: $$verdicts of 4 verdicts, see $(ECO_CHECKS)/eco_checks.log"; exit 1; }

# Run the ECO checks of case $(1) on ECO database $(2) with banned list $(3)
define eco_case
REPORT_DIR=$(ECO_FAULTS)/$(1) FROZEN_DB=$(ECO_FAULT_START) ECO_DB=$(2) BANNED=$(3) THREADS=$(ECO_THREADS) $(ECO_OPENROAD) scripts/eco/eco_checks.tcl > $(ECO_FAULTS)/$(1).log 2>&1
endef

# Fail unless case $(1) fails with message $(4) and exactly $(5) FAIL lines
define eco_refused
	@echo "eco-checks-faults: $(1)"
	@if $(call eco_case,$(1),$(2),$(3)); then \
	    echo "eco-checks-faults: $(1) passed a bad input"; exit 1; \
	elif ! grep -q -E "$(4)" $(ECO_FAULTS)/$(1).log; then \
	    echo "eco-checks-faults: $(1) failed without '$(4)', see $(ECO_FAULTS)/$(1).log"; exit 1; \
	elif [ $$(grep -c "^FAIL " $(ECO_FAULTS)/$(1).log) -ne $(5) ]; then \
	    echo "eco-checks-faults: $(1) has not $(5) FAIL lines, see $(ECO_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -E "^FAIL " $(ECO_FAULTS)/$(1).log | sed 's/^/    /'
endef

eco-checks-faults:
	@[ -f $(BANNED) ] || { echo "eco-checks-faults: $(BANNED) not found, run make kit"; exit 1; }
	@rm -rf $(ECO_FAULTS)
	@mkdir -p $(ECO_FAULTS)

	@echo "eco-checks-faults: the frozen database against itself, with a banned list that it obeys, must pass"
	@$(call eco_case,unchanged,$(ECO_FAULT_START),$(ECO_KEPT_BANNED)) \
	    || { grep -E "^(FAIL|Error)" $(ECO_FAULTS)/unchanged.log; exit 1; }
	@grep -q "PASS eco_changes: 0 of" $(ECO_FAULTS)/unchanged.log \
	    || { echo "eco-checks-faults: unchanged shows changes"; exit 1; }
	@grep -E "^PASS " $(ECO_FAULTS)/unchanged.log | sed 's/^/    /'

# The frozen database holds cells that the kit update bans
	$(call eco_refused,unchanged-kit-banned,$(ECO_FAULT_START),$(BANNED),FAIL eco_banned: [1-9][0-9]* banned instance,1)

	@echo "eco-checks-faults: writing the faulty databases"
	@START=$(ECO_FAULT_START) BANNED=$(BANNED) OUT=$(ECO_FAULTS) THREADS=$(ECO_THREADS) \
	    $(ECO_OPENROAD) scripts/eco/fault_databases.tcl > $(ECO_FAULTS)/fault_databases.log 2>&1 \
	    || { tail -n 5 $(ECO_FAULTS)/fault_databases.log; exit 1; }
	@grep "^fault_databases:" $(ECO_FAULTS)/fault_databases.log | sed 's/^/    /'
	$(call eco_refused,macro-moved,$(ECO_FAULTS)/macro_moved.odb,$(ECO_KEPT_BANNED),FAIL eco_macros: .* moved from,1)
	$(call eco_refused,pin-moved,$(ECO_FAULTS)/pin_moved.odb,$(ECO_KEPT_BANNED),FAIL eco_pins: .* was M[0-9],1)
	$(call eco_refused,banned-left,$(ECO_FAULTS)/banned_left.odb,$(BANNED),FAIL eco_banned: 1 banned instance .limit 0,1)
	@grep -E "^eco_changes: banned swaps" $(ECO_FAULTS)/banned-left.log | sed 's/^/    /'
	$(call eco_refused,resized,$(ECO_FAULTS)/resized.odb,$(ECO_KEPT_BANNED),FAIL eco_changes: .*share [0-9.]+% is over 5%,1)
	$(call eco_refused,missing,$(ECO_FAULTS)/missing.odb,$(ECO_KEPT_BANNED),ECO_DB .*missing.odb not found,4)
	@echo "not a database" > $(ECO_FAULTS)/unreadable.odb
	$(call eco_refused,unreadable,$(ECO_FAULTS)/unreadable.odb,$(ECO_KEPT_BANNED),ECO_DB .*unreadable.odb cannot be read,4)
	@printf '# two words on a line\nINVx1_ASAP7_75t_L\nAOI22x1_ASAP7_75t_SL INVx2_ASAP7_75t_L\n' > $(ECO_FAULTS)/banned_two_words.txt
	$(call eco_refused,banned-list,$(ECO_FAULT_START),$(ECO_FAULTS)/banned_two_words.txt,BANNED line 3 is not one master name,4)
	@echo "PASS eco-checks-faults: 8 bad inputs failed, the frozen database against itself passed"
