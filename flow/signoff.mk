# Sign-off run

FINAL_DB ?= build/flow/results/8_final.odb
SIGNOFF_OUT := build/signoff-run
CHECKS_OPENROAD := openroad -no_init -exit -threads 3
SIGNOFF_ITEMS := signoff xcheck check-slvt check-floorplan trunk-report-ss trunk-report-ff scan-shift hold-count \
  compare-views spare-check

.PHONY: signoff signoff-build power-sources xcheck check-slvt xcheck-selftest check-slvt-selftest hold-count outline \
  hold-count-selftest spare-check spare-check-placed spare-check-selftest \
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
# The release holds the clk_core insertion at SS to 345 ps (since 1.3).
signoff-item-trunk-report-ss signoff-item-trunk-report-ff: signoff-item-trunk-report-%: $(FINAL_DB)
	TRUNK_CORE_TARGET=345 TRUNK_SPEF=$(RESULTS)/8_final.spef $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  trunk-report-$* TRUNK_DB=$(FINAL_DB)
signoff-item-scan-shift: scan-shift
signoff-item-hold-count: hold-count
signoff-item-compare-views: compare-views
signoff-item-spare-check: spare-check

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
# The bar is release 1.2's count (3,302 in run r20, counted by this script)
# and 10%, the target of release 1.3.
HOLD_COUNT_MAX := 3632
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

# Check the spares of the final database against the placed one
# The targets name no database as a prerequisite, so that they build nothing,
# and the check fails on a missing database. An empty SPARE_REF_DB skips the
# comparison.
# The release holds the cell area without the spares to 12,850 um2 (since 1.3).
SPARE_DB ?= $(FINAL_DB)
SPARE_REF_DB ?= $(RESULTS)/5_place.odb
SPARE_LOGIC_AREA_MAX ?= 12850
spare-check:
	SPARE_DB=$(SPARE_DB) SPARE_REF_DB=$(SPARE_REF_DB) SPARE_LOGIC_AREA_MAX=$(SPARE_LOGIC_AREA_MAX) \
	  $(CHECKS_OPENROAD) scripts/check_spares.tcl

# Check the spares of the placed database, as CI does
spare-check-placed:
	SPARE_DB=$(RESULTS)/5_place.odb SPARE_REF_DB= $(CHECKS_OPENROAD) scripts/check_spares.tcl

# Self-test the spare check on broken copies of the placed database
# Each fault is made by tests/cases/spare_break.tcl on group 50 (vault band),
# its neighbour 51 and group 06 (ingress band). The patterns hold no comma,
# because they pass through call.
SPARE_GOOD_DB ?= $(RESULTS)/5_place.odb
SPARE_SELFTEST ?= build/checks/spares

define spare_fault
	@echo "selftest: the check must reject the $(1) fault"
	SPARE_DB=$(SPARE_GOOD_DB) SPARE_FAULT=$(1) SPARE_BROKEN_DB=$(SPARE_SELFTEST)/$(1).odb \
	  $(CHECKS_OPENROAD) tests/cases/spare_break.tcl 2>&1 | tee $(SPARE_SELFTEST)/break_$(1).log | grep "^spare_break"
	@if SPARE_DB=$(SPARE_SELFTEST)/$(1).odb SPARE_REF_DB= $(CHECKS_OPENROAD) scripts/check_spares.tcl \
	    > $(SPARE_SELFTEST)/check_$(1).log 2>&1; then \
	  echo "selftest: FAIL, the check passed the $(1) fault"; exit 1; \
	fi
	@grep "spares: FAIL $(2)" $(SPARE_SELFTEST)/check_$(1).log
	@echo "selftest: PASS, the $(1) fault was rejected"
endef

spare-check-selftest:
	@mkdir -p $(SPARE_SELFTEST)/clock
	@echo "selftest: the check must pass $(SPARE_GOOD_DB)"
	@if ! SPARE_DB=$(SPARE_GOOD_DB) SPARE_REF_DB= $(CHECKS_OPENROAD) scripts/check_spares.tcl \
	    > $(SPARE_SELFTEST)/check_good.log 2>&1; then \
	  grep "spares: FAIL" $(SPARE_SELFTEST)/check_good.log; \
	  echo "selftest: FAIL, the check rejected the good database"; exit 1; \
	fi
	@echo "selftest: PASS, the good database passed"
	$(call spare_fault,remove,spare_[a-z0-9]*_50 holds 0 NAND2x1)
	$(call spare_fault,logic,spare_[a-z0-9]*_06_NAND2x1_0/A is on [^ ]*. not on spare_[a-z0-9]*_06_lo)
	$(call spare_fault,tie,spare_[a-z0-9]*_51_lo is shared with spare_[a-z0-9]*_50_INVx1_0/A)
	$(call spare_fault,move,spare_[a-z0-9]*_50_AND2x2_0 is [0-9.]* um from its group's point)
	@echo "selftest: the check must reject an area bar of 1000 um2"
	@if SPARE_DB=$(SPARE_GOOD_DB) SPARE_REF_DB= SPARE_LOGIC_AREA_MAX=1000 $(CHECKS_OPENROAD) scripts/check_spares.tcl \
	    > $(SPARE_SELFTEST)/check_area.log 2>&1; then \
	  echo "selftest: FAIL, the check passed an area bar of 1000 um2"; exit 1; \
	fi
	@grep "spares: FAIL the other standard cells take [0-9.]* um2, more than 1000 um2" $(SPARE_SELFTEST)/check_area.log
	@echo "selftest: PASS, the low area bar was rejected"
	@echo "selftest: the comparison must find the moved spare"
	@if SPARE_DB=$(SPARE_SELFTEST)/move.odb SPARE_REF_DB=$(SPARE_GOOD_DB) $(CHECKS_OPENROAD) scripts/check_spares.tcl \
	    > $(SPARE_SELFTEST)/check_move_reference.log 2>&1; then \
	  echo "selftest: FAIL, the comparison passed the moved spare"; exit 1; \
	fi
	@grep "spares: FAIL spare_[a-z0-9]*_50_AND2x2_0 changed from" $(SPARE_SELFTEST)/check_move_reference.log
	@echo "selftest: PASS, the moved spare was found"
	@echo "selftest: the placed-design check must reject a spare clock pin on another group's tie"
	SPARE_DB=$(SPARE_GOOD_DB) SPARE_FAULT=clock SPARE_BROKEN_DB=$(SPARE_SELFTEST)/clock/5_place.odb \
	  $(CHECKS_OPENROAD) tests/cases/spare_break.tcl 2>&1 | tee $(SPARE_SELFTEST)/break_clock.log | grep "^spare_break"
	@if FLOW_BUILD=$(SPARE_SELFTEST)/clock openroad -no_init -exit -threads 2 flow/ci_checks.tcl \
	    > $(SPARE_SELFTEST)/ci_checks_clock.log 2>&1; then \
	  echo "selftest: FAIL, the placed-design check passed the clock pin"; exit 1; \
	fi
	@grep "ci-flow: FAIL check_setup: unclocked register pin spare_[a-z0-9]*_50_DFFHQNx1_0/CLK" \
	  $(SPARE_SELFTEST)/ci_checks_clock.log
	@echo "selftest: PASS, the clock pin was rejected"
