# Released databases against their recorded runs', file by file: releases 1.0 and 1.1 against run r18, release
# 1.2 (the STATUS mend's functional ECO) against run r32, release 2.0 against run r27 (its layout with the mend)

REBUILD_DIR  ?= build
REBUILD_SUMS := runs/r18/release_1x.sha256
REBUILD_WORK := build/rebuild_check
REBUILD_2_0_SUMS := runs/r27/release_2_0.sha256
REBUILD_1_2_SUMS := runs/r32/release_1_2.sha256

.PHONY: release-1x-check release-1x-check-faults release-1.2-check release-1.2-check-faults release-2.0-check \
    release-2.0-check-faults

# Every listed file must have the run's checksum (a SPEF without its date line)
define release_check
	@mkdir -p $(REBUILD_WORK)
	@scripts/rebuild/$(2) $(REBUILD_DIR) > $(REBUILD_WORK)/sums.txt
	@grep -v '^#' $(3) > $(REBUILD_WORK)/reference.txt
	@if [ ! -s $(REBUILD_WORK)/reference.txt ]; then echo "FAIL $(1): $(3) lists no file"; exit 1; fi
	@status=0; while read -r sum file rest; do \
	    got=$$(awk -v f="$$file" '$$2 == f { print $$1 }' $(REBUILD_WORK)/sums.txt); \
	    if [ "$$got" = "$$sum" ]; then echo "same      $$file"; else echo "DIFFERENT $$file"; status=1; fi; \
	done < $(REBUILD_WORK)/reference.txt; \
	count=$$(wc -l < $(REBUILD_WORK)/reference.txt); \
	if [ $$status -ne 0 ]; then echo "FAIL $(1): $(REBUILD_DIR) differs from run $(4)"; exit 1; fi; \
	echo "PASS $(1): $$count of $$count files of $(REBUILD_DIR) as in run $(4)"
endef

release-1x-check:
	$(call release_check,release-1x-check,release_1x_sums.sh,$(REBUILD_SUMS),r18)

release-1.2-check:
	$(call release_check,release-1.2-check,release_1_2_sums.sh,$(REBUILD_1_2_SUMS),r32)

release-2.0-check:
	$(call release_check,release-2.0-check,release_2_0_sums.sh,$(REBUILD_2_0_SUMS),r27)

# The check on two bad inputs: a final DEF with one changed line, and a missing SPEF
release-1x-check-faults:
	@rm -rf $(REBUILD_WORK)/faults && mkdir -p $(REBUILD_WORK)/faults
	@for case in changed_def missing_spef; do \
	    dir=$(REBUILD_WORK)/faults/$$case; \
	    for file in $$(grep -v '^#' $(REBUILD_SUMS) | awk '{ print $$2 }'); do \
	        mkdir -p $$dir/$$(dirname $$file); ln -s $(abspath $(REBUILD_DIR))/$$file $$dir/$$file; \
	    done; \
	done
	@rm $(REBUILD_WORK)/faults/changed_def/pdcch/final/pdcch.def
	@sed '2s/$$/ /' $(REBUILD_DIR)/pdcch/final/pdcch.def > $(REBUILD_WORK)/faults/changed_def/pdcch/final/pdcch.def
	@rm $(REBUILD_WORK)/faults/missing_spef/pdcch_ack/eco/pdcch.spef
	@status=0; for case in changed_def missing_spef; do \
	    if $(MAKE) --no-print-directory release-1x-check REBUILD_DIR=$(REBUILD_WORK)/faults/$$case \
	        REBUILD_WORK=$(REBUILD_WORK)/faults/work_$$case > $(REBUILD_WORK)/faults/$$case.log 2>&1; then \
	        echo "FAIL release-1x-check-faults: $$case passed"; status=1; \
	    else echo "refused $$case: $$(grep -E 'FAIL|not found' $(REBUILD_WORK)/faults/$$case.log | head -1)"; fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi; echo "PASS release-1x-check-faults: 2 of 2 bad inputs refused"

# Release 2.0's check on a synthesized netlist with one changed line
release-2.0-check-faults:
	@rm -rf $(REBUILD_WORK)/faults_2.0 && mkdir -p $(REBUILD_WORK)/faults_2.0/changed_synth
	@for file in $$(grep -v '^#' $(REBUILD_2_0_SUMS) | awk '{ print $$2 }'); do \
	    dir=$(REBUILD_WORK)/faults_2.0/changed_synth; \
	    mkdir -p $$dir/$$(dirname $$file); ln -s $(abspath $(REBUILD_DIR))/$$file $$dir/$$file; \
	done
	@rm $(REBUILD_WORK)/faults_2.0/changed_synth/pdcch_1228/synth/pdcch.v
	@sed '2s/$$/ /' $(REBUILD_DIR)/pdcch_1228/synth/pdcch.v > $(REBUILD_WORK)/faults_2.0/changed_synth/pdcch_1228/synth/pdcch.v
	@if $(MAKE) --no-print-directory release-2.0-check REBUILD_DIR=$(REBUILD_WORK)/faults_2.0/changed_synth \
	    REBUILD_WORK=$(REBUILD_WORK)/faults_2.0/work > $(REBUILD_WORK)/faults_2.0/changed_synth.log 2>&1; then \
	    echo "FAIL release-2.0-check-faults: changed_synth passed"; exit 1; fi
	@echo "refused changed_synth: $$(grep -E 'DIFFERENT|FAIL' $(REBUILD_WORK)/faults_2.0/changed_synth.log | head -2 | tr '\n' ' ')"
	@echo "PASS release-2.0-check-faults: 1 of 1 bad input refused"

# Release 1.2's check on a final DEF with one changed line
release-1.2-check-faults:
	@rm -rf $(REBUILD_WORK)/faults_1.2 && mkdir -p $(REBUILD_WORK)/faults_1.2/changed_def
	@for file in $$(grep -v '^#' $(REBUILD_1_2_SUMS) | awk '{ print $$2 }'); do \
	    dir=$(REBUILD_WORK)/faults_1.2/changed_def; \
	    mkdir -p $$dir/$$(dirname $$file); ln -s $(abspath $(REBUILD_DIR))/$$file $$dir/$$file; \
	done
	@rm $(REBUILD_WORK)/faults_1.2/changed_def/pdcch_status/eco/pdcch.def
	@sed '2s/$$/ /' $(REBUILD_DIR)/pdcch_status/eco/pdcch.def > $(REBUILD_WORK)/faults_1.2/changed_def/pdcch_status/eco/pdcch.def
	@if $(MAKE) --no-print-directory release-1.2-check REBUILD_DIR=$(REBUILD_WORK)/faults_1.2/changed_def \
	    REBUILD_WORK=$(REBUILD_WORK)/faults_1.2/work > $(REBUILD_WORK)/faults_1.2/changed_def.log 2>&1; then \
	    echo "FAIL release-1.2-check-faults: changed_def passed"; exit 1; fi
	@echo "refused changed_def: $$(grep -E 'DIFFERENT|FAIL' $(REBUILD_WORK)/faults_1.2/changed_def.log | head -2 | tr '\n' ' ')"
	@echo "PASS release-1.2-check-faults: 1 of 1 bad input refused"
