# Sign-off run

FINAL_DB ?= build/flow/results/8_final.odb
SIGNOFF_OUT := build/signoff-run
CHECKS_OPENROAD := openroad -no_init -exit -threads 3
SIGNOFF_ITEMS := signoff xcheck check-slvt check-floorplan trunk-report-ss trunk-report-ff scan-shift hold-count \
  compare-views

.PHONY: signoff signoff-build power-sources xcheck check-slvt xcheck-selftest check-slvt-selftest hold-count outline \
  hold-count-selftest \
  $(addprefix signoff-item-,$(SIGNOFF_ITEMS))

# Build every stage to GDS and the hand-off views
signoff-build: synth floorplan pdn scan place stitch cts route eco finish gds views

# Run the command and the project's own scripts
# Every item runs even when an earlier one fails, so that one run lists all
# the misses.
signoff: signoff-build
	@mkdir -p $(SIGNOFF_OUT)
	@passed=0; failed=0; \
	for item in $(SIGNOFF_ITEMS); do \
	  echo "signoff: running $$item"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-item-$$item > $(SIGNOFF_OUT)/$$item.log 2>&1; then \
	    echo "PASS $$item"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$item, see $(SIGNOFF_OUT)/$$item.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run the sign-off command
# Only SIGNOFF PASS counts, so an OPEN verdict with pending rows fails here.
signoff-item-signoff:
	signoff run signoff/reedmace_xbar.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/command \
	  > $(SIGNOFF_OUT)/command.log 2>&1 || true
	tail -3 $(SIGNOFF_OUT)/command.log
	tail -1 $(SIGNOFF_OUT)/command.log | grep -q "^SIGNOFF PASS"

signoff-item-xcheck: xcheck
signoff-item-check-slvt: check-slvt
signoff-item-check-floorplan: check-floorplan
# Report the trunk on the final database and its extracted wires
# Release 1.3 holds the clk_core insertion at SS to 345 ps.
signoff-item-trunk-report-ss signoff-item-trunk-report-ff: signoff-item-trunk-report-%: $(FINAL_DB)
	TRUNK_CORE_TARGET=345 TRUNK_SPEF=$(RESULTS)/8_final.spef $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  trunk-report-$* TRUNK_DB=$(FINAL_DB)
signoff-item-scan-shift: scan-shift
signoff-item-hold-count: hold-count
signoff-item-compare-views: compare-views

# Write the supply feed points for the drop analysis
# The table is committed, so that sign-off reads it without a build.
power-sources: $(RESULTS)/8_final.odb scripts/power_sources.tcl
	$(CHECKS_OPENROAD) scripts/power_sources.tcl

# Run the four-state reset check
xcheck:
	scripts/xcheck.sh

xcheck-selftest:
	tests/cases/xcheck_no_reset.sh

# Check the SLVT share
check-slvt: $(FINAL_DB)
	SLVT_DB=$(FINAL_DB) $(CHECKS_OPENROAD) scripts/check_slvt.tcl

check-slvt-selftest: $(FINAL_DB)
	@mkdir -p build/checks
	SLVT_DB=$(FINAL_DB) SLVT_SWAPPED_DB=build/checks/slvt_swapped.odb $(CHECKS_OPENROAD) tests/cases/swap_slvt.tcl
	@echo "selftest: the check must fail on the swapped database"
	@if SLVT_DB=build/checks/slvt_swapped.odb $(CHECKS_OPENROAD) scripts/check_slvt.tcl \
	    > build/checks/check_slvt_swapped.log 2>&1; then \
	  echo "selftest: FAIL, the check passed the swapped database"; exit 1; \
	fi
	@grep "FAIL SLVT share" build/checks/check_slvt_swapped.log
	@echo "selftest: PASS, the swapped database was rejected"

# Count the hold buffers of the final database
# The bar is half of release 1.1's count (14,239 in run r16, counted by this
# script), the target of release 1.2.
HOLD_COUNT_MAX := 7119
hold-count: $(FINAL_DB)
	HOLD_COUNT_DB=$(FINAL_DB) HOLD_COUNT_MAX=$(HOLD_COUNT_MAX) $(CHECKS_OPENROAD) scripts/count_hold_buffers.tcl

# Self-test the count on a bar below the database's count
hold-count-selftest: $(FINAL_DB)
	@mkdir -p build/checks
	@echo "selftest: the count must fail with a bar of 10 buffers"
	@if HOLD_COUNT_DB=$(FINAL_DB) HOLD_COUNT_MAX=10 $(CHECKS_OPENROAD) scripts/count_hold_buffers.tcl \
	    > build/checks/hold_count_low.log 2>&1; then \
	  echo "selftest: FAIL, the count passed a bar of 10"; exit 1; \
	fi
	@grep "FAIL .* more than 10" build/checks/hold_count_low.log
	@echo "selftest: PASS, the low bar was rejected"

# Dump the die, ports and macros of the final database
# Two releases are compared with diff on these dumps (run r18 record).
outline: $(FINAL_DB)
	@mkdir -p build/checks
	OUTLINE_DB=$(FINAL_DB) $(CHECKS_OPENROAD) scripts/dump_outline.tcl 2>&1 \
	  | grep -E "^(die|core|port|macro|outline)" > build/checks/outline.txt
	tail -1 build/checks/outline.txt
