# Reedmace-XBAR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES := 8
export NUM_CORES

BUILD := build/flow
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
SELFTEST := build/flow-selftest
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: all synth floorplan pdn scan place report-place ci-flow check-floorplan \
  check-floorplan-selftest clean-flow FORCE
all: place

# Hash the inputs of each stage
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# reruns on a change of content and not on a newer date alone.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D) $(LOGS) $(RESULTS)
	@{ sha256sum $(INPUTS_$*); echo "$(SETTINGS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# Synthesize through ORFS
# The platform sets DONT_USE_CELLS with '=', so only the command line can
# extend it. DFFHQx4 has no scan twin, RVT is read only for the port drivers,
# and SLVT is left to the clock tree and timing repair.
ORFS_HOME := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/asap7/reedmace_xbar/base
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ORFS_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

INPUTS_synth := $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.tcl
SETTINGS_synth := $(DONT_USE)
$(STAMPS)/synth.hash: $(INPUTS_synth)

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	@echo "synth: yosys through ORFS"
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	cp $(ORFS_HOME)/reports/asap7/reedmace_xbar/base/synth_stat.txt $(RESULTS)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@
	@grep -E "^ +[0-9]+ +[0-9.E+]+ cells$$" $(RESULTS)/1_synth_stat.txt || true

# Run the stages up to placement
STAGE_COMMON := flow/setup.tcl

INPUTS_floorplan := $(RESULTS)/1_synth.odb flow/floorplan.tcl $(STAGE_COMMON)
$(STAMPS)/floorplan.hash: $(INPUTS_floorplan)
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

INPUTS_pdn := $(RESULTS)/2_floorplan.odb flow/pdn.tcl flow/channel_straps.tcl $(STAGE_COMMON)
$(STAMPS)/pdn.hash: $(INPUTS_pdn)
pdn: $(RESULTS)/3_pdn.odb
$(RESULTS)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

INPUTS_scan := $(RESULTS)/3_pdn.odb flow/scan.tcl $(STAGE_COMMON)
$(STAMPS)/scan.hash: $(INPUTS_scan)
scan: $(RESULTS)/4_scan.odb
$(RESULTS)/4_scan.odb: $(STAMPS)/scan.hash
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/4_scan.log

INPUTS_place := $(RESULTS)/4_scan.odb flow/place.tcl flow/spares.tcl flow/spare_plan.tcl constraints/func.sdc $(STAGE_COMMON)
$(STAMPS)/place.hash: $(INPUTS_place)
place: $(RESULTS)/5_place.odb
$(RESULTS)/5_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

# Estimate congestion by a trial global route
report-place: $(RESULTS)/5_place.odb
	$(OPENROAD) flow/report_place.tcl 2>&1 | tee $(LOGS)/5_place_report.log

# Run the CI flow and checks
# ci-checks reads the placed database without a rebuild, so that CI can run it
# beside the other checks of the placed design.
.PHONY: ci-checks
ci-flow: $(RESULTS)/5_place.odb
	$(MAKE) --no-print-directory ci-checks

ci-checks:
	openroad -no_init -exit -threads 2 flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log

# Check the floorplan and scan chains
check-floorplan: $(RESULTS)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Self-test the check on a turned macro and a crowded core
check-floorplan-selftest: $(RESULTS)/5_place.odb
	@mkdir -p $(SELFTEST)
	$(OPENROAD) tests/cases/turn_macro.tcl 2>&1 | tee $(SELFTEST)/turn_macro.log
	@echo "selftest: the check must fail on the turned macro"
	@if FLOORPLAN_DB=$(SELFTEST)/turned.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(SELFTEST)/check_floorplan.log 2>&1; then \
	  echo "selftest: FAIL, the check passed a turned macro"; exit 1; \
	fi
	@grep "FAIL.*orientation" $(SELFTEST)/check_floorplan.log
	@echo "selftest: PASS, the turned macro was rejected"
	$(OPENROAD) tests/cases/add_cells.tcl 2>&1 | tee $(SELFTEST)/add_cells.log
	@echo "selftest: the check must fail on the crowded core"
	@if FLOORPLAN_DB=$(SELFTEST)/crowded.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(SELFTEST)/check_floorplan_crowded.log 2>&1; then \
	  echo "selftest: FAIL, the check passed a crowded core"; exit 1; \
	fi
	@grep "FAIL utilization" $(SELFTEST)/check_floorplan_crowded.log
	@echo "selftest: PASS, the crowded core was rejected"

clean-flow:
	rm -rf $(BUILD) $(SELFTEST)

# Run the project tests
.PHONY: test
test:
	scripts/test.sh

# Include the stage fragments
# flow/config.mk is left out, because it is the ORFS design configuration.
include $(filter-out flow/config.mk,$(wildcard flow/*.mk))
include model/model.mk
