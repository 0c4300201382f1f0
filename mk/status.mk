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
