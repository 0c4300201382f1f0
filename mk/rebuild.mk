# Release 1.x's databases against run r18's, file by file

REBUILD_DIR  ?= build
REBUILD_SUMS := runs/r18/release_1x.sha256
REBUILD_WORK := build/rebuild_check

.PHONY: release-1x-check release-1x-check-faults

# Every file of the three databases must have run r18's checksum (a SPEF without its date line)
release-1x-check:
	@mkdir -p $(REBUILD_WORK)
	@scripts/rebuild/release_1x_sums.sh $(REBUILD_DIR) > $(REBUILD_WORK)/sums.txt
	@grep -v '^#' $(REBUILD_SUMS) > $(REBUILD_WORK)/reference.txt
	@if [ ! -s $(REBUILD_WORK)/reference.txt ]; then echo "FAIL release-1x-check: $(REBUILD_SUMS) lists no file"; exit 1; fi
	@status=0; while read -r sum file rest; do \
	    got=$$(awk -v f="$$file" '$$2 == f { print $$1 }' $(REBUILD_WORK)/sums.txt); \
	    if [ "$$got" = "$$sum" ]; then echo "same      $$file"; else echo "DIFFERENT $$file"; status=1; fi; \
	done < $(REBUILD_WORK)/reference.txt; \
	count=$$(wc -l < $(REBUILD_WORK)/reference.txt); \
	if [ $$status -ne 0 ]; then echo "FAIL release-1x-check: $(REBUILD_DIR) differs from run r18"; exit 1; fi; \
	echo "PASS release-1x-check: $$count of $$count files of $(REBUILD_DIR) as in run r18"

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
