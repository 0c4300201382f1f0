# Kit update after freeze

# Tool and folders
PYTHON_EXE ?= python3
KIT_DIR    := build/kit
KIT_FAULTS := build/kitdev/faults
KIT_HOME    = $$FLOW_HOME/platforms/asap7

.PHONY: kit kit-faults

# Rewrite the updated views on every call, since the script takes seconds and reads the installed kit
kit:
	$(PYTHON_EXE) flow/kit_update.py --out $(KIT_DIR)

# Copy the kit's text files beside a link to its Liberty, for a broken copy to start from
define kit_copy
	@rm -rf $(KIT_FAULTS)/$(1) $(KIT_FAULTS)/$(1)_out && mkdir -p $(KIT_FAULTS)/$(1)
	@ln -s $(KIT_HOME)/lib $(KIT_FAULTS)/$(1)/lib
	@cp $(KIT_HOME)/setRC.tcl $(KIT_HOME)/rcx_patterns.rules $(KIT_FAULTS)/$(1)/
endef

# Fail unless the script refuses the broken copy with the expected message
define kit_refused
	@if $(PYTHON_EXE) flow/kit_update.py --kit $(KIT_FAULTS)/$(1) --out $(KIT_FAULTS)/$(1)_out \
	    > $(KIT_FAULTS)/$(1).log 2>&1; then \
	    echo "kit-faults: $(1) was accepted"; exit 1; fi
	@grep -q "error: .*$(2)" $(KIT_FAULTS)/$(1).log \
	    || { echo "kit-faults: $(1) failed for another reason"; tail -3 $(KIT_FAULTS)/$(1).log; exit 1; }
	@[ ! -e $(KIT_FAULTS)/$(1)_out ] || { echo "kit-faults: $(1) left an output folder"; exit 1; }
	@echo "kit-faults: $(1) refused: $$(grep -o 'error: .*' $(KIT_FAULTS)/$(1).log)"
endef

kit-faults:
	@mkdir -p $(KIT_FAULTS)

# Remove the extraction rules
	$(call kit_copy,no_rules)
	@rm $(KIT_FAULTS)/no_rules/rcx_patterns.rules
	$(call kit_refused,no_rules,rcx_patterns.rules not found)

# Remove every Metal 5 section of the rules
	$(call kit_copy,no_metal5)
	@awk '/^Metal /{skip = ($$2 == 5)} /^END DensityModel/{skip = 0} !skip' $(KIT_HOME)/rcx_patterns.rules \
	    > $(KIT_FAULTS)/no_metal5/rcx_patterns.rules
	$(call kit_refused,no_metal5,no capacitance rows for M5)

# Cut one column from the first DIST row of Metal 2
	$(call kit_copy,short_row)
	@awk '/^Metal 2 OVER 0/{cut = 1} cut && /^[0-9]/ {$$4 = ""; cut = 0} 1' $(KIT_HOME)/rcx_patterns.rules \
	    > $(KIT_FAULTS)/short_row/rcx_patterns.rules
	$(call kit_refused,short_row,expected a DIST row)

# Drop the M6 line of setRC.tcl
	$(call kit_copy,no_m6_rc)
	@grep -v -- "-layer M6 " $(KIT_HOME)/setRC.tcl > $(KIT_FAULTS)/no_m6_rc/setRC.tcl
	$(call kit_refused,no_m6_rc,no set_layer_rc capacitance for M6)

# Point the Liberty at an empty folder
	$(call kit_copy,no_liberty)
	@rm $(KIT_FAULTS)/no_liberty/lib && mkdir -p $(KIT_FAULTS)/no_liberty/lib/NLDM
	$(call kit_refused,no_liberty,no Liberty files)
	@echo "kit-faults: every broken kit was refused"
