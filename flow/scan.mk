# Scan chains

SCAN_BUILD := build/scan

.PHONY: stitch scan-shift scan-shift-selftest

# Stitch the placed scan flops
INPUTS_stitch := $(RESULTS)/5_place.odb flow/stitch.tcl constraints/func.sdc $(STAGE_COMMON)
$(STAMPS)/stitch.hash: $(INPUTS_stitch)
stitch: $(RESULTS)/5_stitch.odb
$(RESULTS)/5_stitch.odb: $(STAMPS)/stitch.hash
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/5_stitch.log
$(RESULTS)/scan_chains.txt: $(RESULTS)/5_stitch.odb ;

# Shift through every chain
# SCAN_DB may name the stitched database for a run before routing.
SCAN_DB ?= $(RESULTS)/8_final.odb
scan-shift: $(SCAN_DB) $(RESULTS)/scan_chains.txt
	scripts/scan_shift.sh $(SCAN_DB) $(RESULTS)/scan_chains.txt $(SCAN_BUILD)/shift \
	  2>&1 | tee $(LOGS)/scan_shift.log

# Self-test the simulation on chain 5 cut in the middle
scan-shift-selftest: $(RESULTS)/5_stitch.odb $(RESULTS)/scan_chains.txt
	@mkdir -p $(SCAN_BUILD)/selftest
	$(OPENROAD) tests/cases/cut_chain.tcl 2>&1 | tee $(SCAN_BUILD)/selftest/cut_chain.log
	@echo "selftest: the scan shift must fail on the cut chain"
	@if scripts/scan_shift.sh $(SCAN_BUILD)/selftest/cut.odb $(RESULTS)/scan_chains.txt \
	    $(SCAN_BUILD)/selftest/shift > $(SCAN_BUILD)/selftest/scan_shift.log 2>&1; then \
	  echo "selftest: FAIL, the scan shift passed a cut chain"; exit 1; \
	fi
	@grep "FAIL chain 5 " $(SCAN_BUILD)/selftest/scan_shift.log
	@grep "FAIL 1 of" $(SCAN_BUILD)/selftest/scan_shift.log
	@echo "selftest: PASS, the cut chain was found and every other chain passed"
