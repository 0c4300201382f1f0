# STATUS mend of release 1.x (release 1.2): release 1.1's patched RTL and bench with eco/status_rtl.patch, which
# takes PASSES from the job's life between the end of its load and its last LLR write. Release 1.0's RTL in rtl/
# and release 1.1's patches stay as they were built. Releases 2.0 and 2.1 start from this copy.

STATUS_DIR     := build/pdcch_status
STATUS_PATCH   := eco/status_rtl.patch
STATUS_RTL     := $(addprefix $(STATUS_DIR)/rtl/,$(ACK_RTL_NAMES))
STATUS_TB      := $(STATUS_DIR)/tb/pdcch_tb.sv
STATUS_SOURCES := $(STATUS_DIR)/sources.sha256
# The bench run that shows the mend, added to the runs of every release that has it
STATUS_RUN     := +test=status_edges

.PHONY: status-sources

status-sources: $(STATUS_SOURCES)

$(STATUS_SOURCES): $(ACK_SOURCES) FORCE
	@rm -rf $(STATUS_DIR)/patched && mkdir -p $(STATUS_DIR)/patched/rtl $(STATUS_DIR)/patched/tb
	@cp $(ACK_RTL) $(STATUS_DIR)/patched/rtl/
	@cp -r $(ACK_DIR)/tb/. $(STATUS_DIR)/patched/tb/
	@patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(STATUS_DIR)/patched < $(STATUS_PATCH) \
	    || { echo "status-sources: $(STATUS_PATCH) does not apply"; exit 1; }
	@cd $(STATUS_DIR)/patched && for file in rtl/*.sv tb/pdcch_tb.sv tb/run_bench.sh tb/models/*; do \
	    mkdir -p ../$$(dirname $$file); cmp -s $$file ../$$file || cp $$file ../$$file; \
	done
	@rm -rf $(STATUS_DIR)/patched
	@ln -sfn $(CURDIR)/tests $(STATUS_DIR)/tests
	@ln -sfn $(CURDIR)/scripts $(STATUS_DIR)/scripts
	@ln -sfn $(CURDIR)/flow $(STATUS_DIR)/flow
	@$(PYTHON_EXE) flow/ack_design.py --run "$(STATUS_RUN)" signoff/design.json $(STATUS_DIR) $(STATUS_DIR)/design.json
	$(call write_stamp,cat $(ACK_PATCHES) $(STATUS_PATCH),$(STATUS_RTL) $(STATUS_TB))

# ---------------------------------------------------------------------------
# Layout of release 1.2: a functional ECO on release 1.1's database
# ---------------------------------------------------------------------------

STATUS_SYNTH    := $(STATUS_DIR)/synth/$(DESIGN).v
STATUS_ECO_DIR  := $(STATUS_DIR)/eco
STATUS_LOG      := $(STATUS_DIR)/log

.PHONY: status-synth

# Synthesize the mended RTL as ack-synth does, in a work folder of its own
$(STAMPS)/status_synth: $(STATUS_SOURCES) FORCE
	$(call write_stamp,$(YOSYS) -V,$(STATUS_RTL) flow/synth.tcl $(VIEWS))

$(STATUS_SYNTH): $(STAMPS)/status_synth
	@rm -rf $(STATUS_DIR)/synthwork && mkdir -p $(STATUS_DIR)/synthwork $(STATUS_LOG) $(@D)
	@ln -s $(CURDIR)/flow $(STATUS_DIR)/synthwork/flow
	@echo "status synth: $(words $(STATUS_RTL)) RTL files of $(STATUS_DIR)/rtl"
	@TIMEFORMAT="status synth: %0R s"; time (cd $(STATUS_DIR)/synthwork && \
	    RTL_FILES="$(addprefix $(CURDIR)/,$(STATUS_RTL))" TMPDIR=/tmp $(NICE) $(YOSYS) -q \
	    -l $(CURDIR)/$(STATUS_LOG)/synth.log -c flow/synth.tcl > /dev/null)
	@cp $(STATUS_DIR)/synthwork/build/$(DESIGN)/synth/synchronizers.txt $(@D)/
	@cp $(STATUS_DIR)/synthwork/build/$(DESIGN)/reports/synth_stat.txt $(@D)/
	@cp $(STATUS_DIR)/synthwork/build/$(DESIGN)/synth/$(DESIGN).v $@
	@grep -E "cells$$|DFF|Chip area" $(@D)/synth_stat.txt

status-synth: $(STATUS_SYNTH)

# Cones of the new registers and of the register that reads them, the STATUS word's PASSES bit
STATUS_REGISTERS := core_rdata[2]$$_SDFFCE_PN0P_
STATUS_CONES     := $(STATUS_ECO_DIR)/cones.tcl

$(STATUS_CONES): $(STATUS_SYNTH) $(ACK_SYNTH) flow/status_cone.py flow/ack_cone.py
	@mkdir -p $(@D) $(STATUS_LOG)
	@$(PYTHON_EXE) flow/status_cone.py --frozen $(ACK_SYNTH) --patched $(STATUS_SYNTH) \
	    $(addprefix --register ,'$(STATUS_REGISTERS)') --out $@ > $(STATUS_LOG)/status_cone.log \
	    || { cat $(STATUS_LOG)/status_cone.log; exit 1; }
	@grep -v "^status_cone:   " $(STATUS_LOG)/status_cone.log

# The edit starts from release 1.1's database on the updated kit. Its chain table is the frozen flow's, since
# release 1.1 added no flop.
STATUS_START        ?= $(ACK_DB)
STATUS_CHAINS_START ?= $(BUILD)/scan/chains.txt
STATUS_CHAINS       := $(STATUS_ECO_DIR)/chains.txt
STATUS_EDITED       := $(STATUS_ECO_DIR)/edited.odb
STATUS_REPAIRED     := $(STATUS_ECO_DIR)/repaired.odb
STATUS_DB           := $(STATUS_ECO_DIR)/$(DESIGN).odb
STATUS_GDS          := $(STATUS_ECO_DIR)/$(DESIGN).gds
STATUS_STAMP        := $(STAMPS)/status_eco

.PHONY: status-cones status-edit status-eco

status-cones: $(STATUS_CONES)
status-edit: $(STATUS_EDITED)

$(STATUS_STAMP): $(STATUS_START) $(STATUS_CONES) kit FORCE
	$(call write_stamp,$(OPENROAD) -version,$(STATUS_START) $(STATUS_CHAINS_START) $(STATUS_CONES) flow/status_eco.tcl \
	    flow/ack_eco.tcl flow/repair_routed.tcl flow/final.tcl $(VIEWS) $(FUNC_SDC) $(SHIFT_SDC) $(ECO_KIT)/dont_use.txt \
	    $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules)

$(STATUS_EDITED): $(STATUS_STAMP)
	@mkdir -p $(STATUS_ECO_DIR)/reports $(STATUS_LOG)
	@echo "status eco: $(STATUS_START) on the updated kit"
	@TIMEFORMAT="status eco edit: %0R s"; time INPUT_DB=$(STATUS_START) OUTPUT_DB=$@ CONES=$(STATUS_CONES) \
	    SCAN_CHAINS=$(STATUS_CHAINS_START) CHAINS_OUT=$(STATUS_CHAINS) REPORT_DIR=$(STATUS_ECO_DIR)/reports $(ACK_ENV) \
	    $(RUN_OPENROAD) flow/status_eco.tcl > $(STATUS_LOG)/status_edit.log \
	    || { tail -20 $(STATUS_LOG)/status_edit.log; rm -f $@; exit 1; }
	@grep -E "^status_eco: ([0-9]|the|neighbour|register|chain)" $(STATUS_LOG)/status_edit.log | cut -c 1-160

# Repair only where the edit calls for it, with the kit-update ECO's margins, as release 1.1's repair does
$(STATUS_REPAIRED): $(STATUS_EDITED)
	@TIMEFORMAT="status eco repair: %0R s"; time INPUT_DB=$(STATUS_EDITED) OUTPUT_DB=$@ \
	    REPORT_DIR=$(STATUS_ECO_DIR)/reports SWAP_BANNED=0 SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
	    HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(ACK_ENV) $(RUN_OPENROAD) flow/repair_routed.tcl \
	    > $(STATUS_LOG)/status_repair.log || { tail -20 $(STATUS_LOG)/status_repair.log; rm -f $@; exit 1; }
	@grep -E "^repair_routed: (before|after|instances|banned|nets|routing|[a-z]+ [a-z]+ WNS)|^repair_routed: +(func|shift)" \
	    $(STATUS_LOG)/status_repair.log

$(STATUS_DB): $(STATUS_REPAIRED)
	@TIMEFORMAT="status eco final: %0R s"; time FINAL_INPUT=$(STATUS_REPAIRED) FINAL_DIR=$(STATUS_ECO_DIR) \
	    FINAL_REPORT_DIR=$(STATUS_ECO_DIR)/reports $(ACK_ENV) $(RUN_OPENROAD) flow/final.tcl \
	    > $(STATUS_LOG)/status_final.log || { tail -20 $(STATUS_LOG)/status_final.log; exit 1; }
	@grep -E "^final: " $(STATUS_LOG)/status_final.log

$(STATUS_GDS): $(STATUS_DB) flow/stream.py
	@TIMEFORMAT="status eco gds: %0R s"; time $(NICE) $(PYTHON_EXE) flow/stream.py $(STATUS_ECO_DIR)/$(DESIGN).def \
	    $(DESIGN) $@ > $(STATUS_LOG)/status_stream.log || { tail -20 $(STATUS_LOG)/status_stream.log; exit 1; }
	@cat $(STATUS_LOG)/status_stream.log

status-eco: $(STATUS_GDS)

# ---------------------------------------------------------------------------
# Checks of the edit before its repair, and of the ECO against release 1.1's database
# ---------------------------------------------------------------------------

STATUS_EDIT_CHECKS := build/statuschecks/edit
STATUS_EDIT_FAULT  := build/statuschecks/edit_fault
STATUS_CELL_MODELS := build/checks/cells/asap7_cells.v
STATUS_NEW         := u_seq.jobs_in_passes[0]$$_SDFFE_PP0P_ u_seq.jobs_in_passes[1]$$_SDFFE_PP0P_

.PHONY: status-edit-check status-edit-check-faults

# Prove the cones of database $(1) equal to synthesis, on its netlist written into folder $(2)
define status_cone_check
DATABASE=$(1) OUTPUT=$(2)/$(DESIGN).v $(CHECK_OPENROAD) scripts/scan/write_netlist.tcl > $(2)/write_netlist.log 2>&1 \
    && $(PYTHON_EXE) flow/cone_check.py --reference $(STATUS_SYNTH) --edited $(2)/$(DESIGN).v --work $(2)/cones \
    --models $(STATUS_CELL_MODELS) $(foreach register,$(STATUS_NEW) $(STATUS_REGISTERS),--register '$(register)')
endef

$(STATUS_CELL_MODELS):
	@mkdir -p $(@D)
	OUTPUT=$@ TMPDIR=/tmp $(YOSYS) -q -c scripts/xstate/cell_models.tcl

# Check the edit before its repair: its cones against synthesis, then a shift through every chain
status-edit-check: $(STATUS_EDITED) $(STATUS_CELL_MODELS)
	@rm -rf $(STATUS_EDIT_CHECKS) && mkdir -p $(STATUS_EDIT_CHECKS)
	@$(call status_cone_check,$(STATUS_EDITED),$(STATUS_EDIT_CHECKS))
	@$(MAKE) --no-print-directory scan-shift CHECKS=$(STATUS_EDIT_CHECKS) SCAN_DATABASE=$(STATUS_EDITED) \
	    SCAN_CHAINS=$(STATUS_CHAINS)

# An edit whose PASSES gate reads jobs_in_passes[0] for both bits must fail the cone check on that register alone
status-edit-check-faults: $(STATUS_CONES) $(STATUS_START) $(STATUS_CELL_MODELS)
	@rm -rf $(STATUS_EDIT_FAULT) && mkdir -p $(STATUS_EDIT_FAULT)
	@sed '/^dict set ack_cones {core_rdata/,$$ s/jobs_in_passes\\\[1\\\]/jobs_in_passes\\[0\\]/' $(STATUS_CONES) \
	    > $(STATUS_EDIT_FAULT)/cones.tcl
	@echo "status-edit-check-faults: editing with $$(diff $(STATUS_CONES) $(STATUS_EDIT_FAULT)/cones.tcl | grep -c '^>') cone line changed"
	@INPUT_DB=$(STATUS_START) OUTPUT_DB=$(STATUS_EDIT_FAULT)/edited.odb CONES=$(STATUS_EDIT_FAULT)/cones.tcl \
	    SCAN_CHAINS=$(STATUS_CHAINS_START) CHAINS_OUT=$(STATUS_EDIT_FAULT)/chains.txt REPORT_DIR=$(STATUS_EDIT_FAULT) \
	    $(ACK_ENV) $(RUN_OPENROAD) flow/status_eco.tcl > $(STATUS_EDIT_FAULT)/edit.log \
	    || { tail -20 $(STATUS_EDIT_FAULT)/edit.log; exit 1; }
	@if $(call status_cone_check,$(STATUS_EDIT_FAULT)/edited.odb,$(STATUS_EDIT_FAULT)) > $(STATUS_EDIT_FAULT)/check.log 2>&1; \
	    then echo "status-edit-check-faults: the wrong edit passed"; exit 1; fi
	@grep -E "^(cone_check: [^ ]+: (equal|differs)|FAIL)" $(STATUS_EDIT_FAULT)/check.log | sed 's/^/    /'
	@[ $$(grep -c ": differs" $(STATUS_EDIT_FAULT)/check.log) -eq 1 ] && grep -q "^cone_check: core_rdata.*: differs" \
	    $(STATUS_EDIT_FAULT)/check.log || { echo "status-edit-check-faults: failed for another reason"; exit 1; }
	@echo "PASS status-edit-check-faults: the wrong edit failed on core_rdata[2] alone"

# The edit adds 52 cells and removes 6, 0.08% of the block's standard cells, and the repair adds a few buffers and
# resizes on the new paths. A limit of 0.5% leaves the repair room for several times that and still flags a repair
# that reworks the layout, far inside the specification's 5%.
STATUS_SHARE_LIMIT_PCT := 0.5
STATUS_ECO_CHECKS      := build/statuschecks
STATUS_CHECKS_PROJECT  := build/checks_status

.PHONY: status-eco-checks signoff-status

# Banned instances, changed share, macros and pins of the ECO against release 1.1's database
status-eco-checks:
	@mkdir -p $(STATUS_ECO_CHECKS)
	@set -o pipefail; FROZEN_DB=$(STATUS_START) ECO_DB=$(STATUS_DB) REPORT_DIR=$(STATUS_ECO_CHECKS) BANNED=$(BANNED) \
	    SHARE_LIMIT_PCT=$(STATUS_SHARE_LIMIT_PCT) THREADS=$(ECO_THREADS) $(ECO_OPENROAD) scripts/eco/eco_checks.tcl 2>&1 \
	    | tee $(STATUS_ECO_CHECKS)/eco_checks.log | grep -E "^(eco_|PASS|FAIL)"
	@verdicts=$$(grep -c -E "^(PASS|FAIL) eco_" $(STATUS_ECO_CHECKS)/eco_checks.log); \
	[ $$verdicts -eq 4 ] || { echo "FAIL status-eco-checks: $$verdicts of 4 verdicts, see $(STATUS_ECO_CHECKS)/eco_checks.log"; exit 1; }
	@sed -n 's/^  \(added\|removed\|resized\|moved\) /status-eco-checks: \1 /p' $(STATUS_ECO_CHECKS)/eco_changes.txt

# Sign-off of release 1.2's layout, its own ECO checks, the checks of its edit, the pin check against release
# 1.1, and the project's checks on its sources, synthesized netlist and database, with the chain table that holds
# the two new registers
signoff-status: status-eco
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_status_eco.toml -j 8 $(SIGNOFF_FLAGS) > $(FLOW_LOG)/signoff_status.log 2>&1 || status=1; \
	grep -vE "^\s*pass" $(FLOW_LOG)/signoff_status.log | tail -80; \
	$(MAKE) --no-print-directory status-eco-checks || status=1; \
	$(MAKE) --no-print-directory status-edit-check status-edit-check-faults || status=1; \
	$(MAKE) --no-print-directory pins-check PINS_DATABASE=$(STATUS_DB) PINS_CHECKS=$(STATUS_CHECKS_PROJECT)/pins \
	    || status=1; \
	$(MAKE) --no-print-directory -C $(STATUS_DIR) -f $(CURDIR)/mk/checks.mk xstate latency \
	    CHECKS=$(CURDIR)/$(STATUS_CHECKS_PROJECT) XSTATE_NETLIST=$(CURDIR)/$(STATUS_SYNTH) || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECKS=$(STATUS_CHECKS_PROJECT) SCAN_DATABASE=$(STATUS_DB) \
	    SCAN_CHAINS=$(STATUS_CHAINS) || status=1; \
	$(MAKE) --no-print-directory report-checks CHECKS=$(STATUS_CHECKS_PROJECT) REPORT_DATABASE=$(STATUS_DB) \
	    SPEF_SS=$(STATUS_ECO_DIR)/$(DESIGN).spef SPEF_FF=$(STATUS_ECO_DIR)/$(DESIGN).spef || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-status: failed, see above and $(FLOW_LOG)/signoff_status.log"; fi; \
	exit $$status
