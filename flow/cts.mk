# Clock tree

# Start from the scan-stitched placement
CTS_INPUT ?= $(RESULTS)/5_stitch.odb
CTS_OPENROAD := openroad -no_init -exit -threads 6

.PHONY: cts trunk-report trunk-report-ss trunk-report-ff trunk-report-selftest

# Build the clock tree, then the scan clock and shift-mode hold on it
INPUTS_tree := $(CTS_INPUT) flow/cts.tcl flow/hold_repair.tcl constraints/func.sdc
SETTINGS_tree := $(CTS_INPUT)
$(STAMPS)/tree.hash: $(INPUTS_tree)
$(RESULTS)/6_1_cts.odb: $(STAMPS)/tree.hash
	CTS_INPUT=$(CTS_INPUT) $(CTS_OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

INPUTS_cts := $(RESULTS)/6_1_cts.odb flow/shift_hold.tcl flow/hold_repair.tcl constraints/shift.sdc
$(STAMPS)/cts.hash: $(INPUTS_cts)
cts: $(RESULTS)/6_cts.odb
$(RESULTS)/6_cts.odb: $(STAMPS)/cts.hash
	$(CTS_OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/6_shift_hold.log

# Report the trunk at SS and FF
# TRUNK_DB may name a later database, and TRUNK_SPEF its extracted
# parasitics. Both corners are reported even when the first one fails.
TRUNK_DB ?= $(RESULTS)/6_cts.odb

trunk-report-ss trunk-report-ff: trunk-report-%: $(TRUNK_DB)
	TRUNK_CORNER=$(if $(filter ss,$*),SS,FF) TRUNK_DB=$(TRUNK_DB) $(CTS_OPENROAD) scripts/trunk_report.tcl 2>&1 \
	  | tee $(LOGS)/trunk_report_$(if $(filter ss,$*),SS,FF).log

trunk-report: $(TRUNK_DB)
	@status=0; \
	for corner in SS FF; do \
	  TRUNK_CORNER=$$corner TRUNK_DB=$(TRUNK_DB) $(CTS_OPENROAD) scripts/trunk_report.tcl 2>&1 \
	    | tee $(LOGS)/trunk_report_$$corner.log || status=1; \
	done; \
	exit $$status

# Self-test the report on a vault gate moved away from its loads
trunk-report-selftest: $(RESULTS)/6_cts.odb
	@mkdir -p $(SELFTEST)
	$(CTS_OPENROAD) tests/cases/move_gate.tcl 2>&1 | tee $(SELFTEST)/move_gate.log
	@echo "selftest: the trunk report must fail on the moved gate"
	@if TRUNK_DB=$(SELFTEST)/moved_gate.odb $(CTS_OPENROAD) scripts/trunk_report.tcl \
	    > $(SELFTEST)/trunk_report.log 2>&1; then \
	  echo "selftest: FAIL, the report passed a moved gate"; exit 1; \
	fi
	@grep "FAIL gate arrival spread" $(SELFTEST)/trunk_report.log
	@echo "selftest: PASS, the moved gate was rejected"
	@echo "selftest: the trunk report must fail on a release target of 300 ps"
	@if TRUNK_CORNER=SS TRUNK_CORE_TARGET=300 $(CTS_OPENROAD) scripts/trunk_report.tcl \
	    > $(SELFTEST)/trunk_report_target.log 2>&1; then \
	  echo "selftest: FAIL, the report passed a target of 300 ps"; exit 1; \
	fi
	@grep "FAIL clk_core insertion .* release target 300.0 ps" $(SELFTEST)/trunk_report_target.log
	@echo "selftest: PASS, the low target was rejected"

# Classify the endpoints that each tree-stage hold repair takes
# The tree stage writes its database before the functional repair
# (6_1_tree.odb) and before the shift-mode repair (6_2_shift_tree.odb). Each
# is timed as its stage times it, and every endpoint under the stage's margin
# is listed with its path kind and clock roots (the specification, section
# Hold repair).
.PHONY: hold-diagnosis
hold-diagnosis: $(RESULTS)/6_cts.odb
	@mkdir -p build/checks
	HOLD_DB=$(RESULTS)/6_1_tree.odb HOLD_MODE=func HOLD_MARGIN=5 HOLD_CSV=build/checks/hold_func.csv \
	  $(CTS_OPENROAD) scripts/hold_diagnosis.tcl 2>&1 | tee $(LOGS)/hold_diagnosis_func.log
	HOLD_DB=$(RESULTS)/6_2_shift_tree.odb HOLD_MODE=shift HOLD_MARGIN=10 HOLD_CSV=build/checks/hold_shift.csv \
	  $(CTS_OPENROAD) scripts/hold_diagnosis.tcl 2>&1 | tee $(LOGS)/hold_diagnosis_shift.log
