# Functional ECO 1: INIT_CREDITS refuses a value below five

ECO1 := build/eco1
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco1-sources eco1-test eco1-synth

# Copy the frozen sources and apply the patches
# The copy holds its own design.json, with paths from the project's root, and
# the files that tb/run.sh reads from its own folder.
INPUTS_eco1src := $(ECO1_PATCHES) design.json eco/design.py $(sort $(wildcard rtl/*.sv tb/*)) \
  model/fakeregfile_128x64.sv tests/cases/hash_vectors.txt
$(STAMPS)/eco1src.hash: $(INPUTS_eco1src)
eco1-sources: $(ECO1)/design.json

$(ECO1)/design.json: $(STAMPS)/eco1src.hash
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/model $(ECO1)/tests
	mkdir -p $(ECO1)/model $(ECO1)/tests/cases
	cp -r rtl tb $(ECO1)/
	cp model/fakeregfile_128x64.sv $(ECO1)/model/
	cp tests/cases/hash_vectors.txt $(ECO1)/tests/cases/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1) < $$patch || exit 1; done
	python3 eco/design.py design.json $(ECO1)

# Run the patched testbench with the directed cases
eco1-test: $(ECO1)/design.json
	TB_BUILD=tb-build $(ECO1)/tb/run.sh all

# Synthesize the patched RTL as the equivalence reference
# The settings are those of the frozen design, so that only the patched logic
# differs and every register keeps its name.
ORFS_ECO1 := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO1)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ECO1_ORFS_RESULTS := $(ECO1)/orfs/results/asap7/reedmace_xbar/base

INPUTS_eco1synth := $(sort $(wildcard rtl/*.sv)) eco/rtl.patch flow/config.mk
SETTINGS_eco1synth := $(DONT_USE)
$(STAMPS)/eco1synth.hash: $(INPUTS_eco1synth)
eco1-synth: $(ECO1)/1_synth.v

$(ECO1)/1_synth.v: $(STAMPS)/eco1synth.hash | $(ECO1)/design.json
	@echo "eco1: synthesize the patched RTL"
	$(ORFS_ECO1) clean_synth > /dev/null
	$(ORFS_ECO1) VERILOG_FILES="$$(ls $(CURDIR)/$(ECO1)/rtl/*.sv | LC_ALL=C sort | tr "\n" " ")" synth > $(ECO1)/1_synth.log 2>&1
	cp $(ECO1)/orfs/reports/asap7/reedmace_xbar/base/synth_stat.txt $(ECO1)/1_synth_stat.txt
	cp $(ECO1_ORFS_RESULTS)/1_2_yosys.v $@

# Find the logic difference on the 1.0 netlist
# Registers of both netlists are matched by their states, and each changed
# register is compared exactly. The patch copies the fewest new gates that
# repair every changed register.
ECO1_RESULTS := $(ECO1)/results
INPUTS_eco1patch := $(RESULTS)/8_final.v $(ECO1)/1_synth.v eco/find_patch.py
$(STAMPS)/eco1patch.hash: $(INPUTS_eco1patch)
$(ECO1)/patch.txt: $(STAMPS)/eco1patch.hash
	python3 eco/find_patch.py $(RESULTS)/8_final.v $(ECO1)/1_synth.v --scope u_ctl_regs. --patch $@ \
	  2>&1 | tee $(ECO1)/find_patch.log

# Apply the patch to the 1.0 database, route it and extract it
ECO1_OPENROAD := openroad -no_init -exit -threads 14
ECO1_ENV := ECO1_START=$(RESULTS)/8_final.odb ECO1_PATCH=$(ECO1)/patch.txt ECO1_OUT=$(ECO1_RESULTS)
INPUTS_eco1route := $(RESULTS)/8_final.odb $(ECO1)/patch.txt eco/eco1.tcl constraints/func.sdc constraints/shift.sdc
$(STAMPS)/eco1route.hash: $(INPUTS_eco1route)
$(ECO1_RESULTS)/8_final.odb: $(STAMPS)/eco1route.hash
	@mkdir -p $(ECO1_RESULTS)
	ECO1_STEP=route $(ECO1_ENV) $(ECO1_OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1)/eco1_route.log
	ECO1_STEP=extract $(ECO1_ENV) $(ECO1_OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1)/eco1_extract.log

$(ECO1_RESULTS)/8_final.def $(ECO1_RESULTS)/8_final.v $(ECO1_RESULTS)/8_final.spef: $(ECO1_RESULTS)/8_final.odb

# Stream the GDS as for 1.0
$(ECO1_RESULTS)/8_final.gds: $(ECO1_RESULTS)/8_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_HOME)/KLayout/asap7.lyt \
	  --output $(ECO1_RESULTS)/8_final.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO1_RESULTS)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=reedmace_xbar \
	  -rd in_def=$(ECO1_RESULTS)/8_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO1_RESULTS)/8_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1)/8_gds.log
	@if grep -q "ERROR" $(ECO1)/8_gds.log; then echo "gds: errors in the merge"; rm -f $@; exit 1; fi

.PHONY: eco1 eco1-views eco1-compare-views
eco1: $(ECO1_RESULTS)/8_final.odb $(ECO1_RESULTS)/8_final.gds

# Write and compare the hand-off views of 1.1
eco1-views: eco1
	$(MAKE) --no-print-directory views FINAL_DB=$(ECO1_RESULTS)/8_final.odb VIEWS=$(ECO1)/views

eco1-compare-views: eco1-views
	$(MAKE) --no-print-directory compare-views FINAL_DB=$(ECO1_RESULTS)/8_final.odb VIEWS=$(ECO1)/views

# Sign off 1.1 with the command and the project's own scripts
# These items follow the 1.0 items in 'make signoff'.
SIGNOFF_ITEMS += eco1-signoff eco1-xcheck eco1-check-slvt eco1-trunk-report-ss eco1-trunk-report-ff \
  eco1-scan-shift
signoff-build: eco1

.PHONY: $(addprefix signoff-item-,eco1-signoff eco1-xcheck eco1-check-slvt eco1-trunk-report-ss \
  eco1-trunk-report-ff eco1-scan-shift)
signoff-item-eco1-signoff:
	signoff run signoff/reedmace_xbar_eco1.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/eco1-command \
	  > $(SIGNOFF_OUT)/eco1-command.log 2>&1 || true
	tail -3 $(SIGNOFF_OUT)/eco1-command.log
	tail -1 $(SIGNOFF_OUT)/eco1-command.log | grep -q "^SIGNOFF PASS"

signoff-item-eco1-xcheck: $(ECO1)/design.json
	XCHECK_ROOT=$(ECO1) XCHECK_BUILD=$(CURDIR)/$(ECO1)/xcheck scripts/xcheck.sh

signoff-item-eco1-check-slvt: $(ECO1_RESULTS)/8_final.odb
	SLVT_DB=$(ECO1_RESULTS)/8_final.odb $(CHECKS_OPENROAD) scripts/check_slvt.tcl

signoff-item-eco1-trunk-report-ss signoff-item-eco1-trunk-report-ff: signoff-item-eco1-trunk-report-%: \
    $(ECO1_RESULTS)/8_final.odb
	TRUNK_SPEF=$(ECO1_RESULTS)/8_final.spef $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  trunk-report-$* TRUNK_DB=$(ECO1_RESULTS)/8_final.odb

signoff-item-eco1-scan-shift: $(ECO1_RESULTS)/8_final.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift \
	  SCAN_DB=$(ECO1_RESULTS)/8_final.odb SCAN_BUILD=$(ECO1)/scan

# Self-test the patch finder on a scope that leaves out the change
# The finder must refuse, either because changed registers lie outside the
# scope or because registers that read them then match nothing in 1.0.
.PHONY: eco1-patch-selftest
eco1-patch-selftest: $(RESULTS)/8_final.v $(ECO1)/1_synth.v
	@mkdir -p $(ECO1)/selftest
	@echo "selftest: the patch finder must refuse a scope without the changed registers"
	@if python3 eco/find_patch.py $(RESULTS)/8_final.v $(ECO1)/1_synth.v --scope u_allocator. \
	    --patch $(ECO1)/selftest/patch.txt > $(ECO1)/selftest/find_patch.log 2>&1; then \
	  echo "selftest: FAIL, the finder wrote a patch outside its scope"; exit 1; \
	fi
	@grep -E "registers outside u_allocator. change|match no start register" $(ECO1)/selftest/find_patch.log
	@echo "selftest: PASS, the out-of-scope change was refused"
