# Hand-off views

FINAL_DB ?= build/flow/results/8_final.odb
FINAL_GDS = $(basename $(FINAL_DB)).gds
VIEWS := build/views
VIEWS_OPENROAD := openroad -no_init -exit -threads 3
VIEW_ENV = VIEW_DB=$(FINAL_DB) VIEW_DIR=$(VIEWS)

VIEW_FILES := $(addprefix $(VIEWS)/reedmace_xbar, .gds .lef .v _ss.lib _tt.lib _ff.lib .SS.spef .TT.spef .FF.spef \
  .func.sdc .shift.sdc)

.PHONY: views clean-views compare-views compare-views-selftest
views: $(VIEW_FILES)
	@echo "views: written under $(VIEWS)"
	@ls -l $(VIEW_FILES)

# Copy the layout and write the abstract and netlist
$(VIEWS)/reedmace_xbar.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/reedmace_xbar.lef $(VIEWS)/reedmace_xbar.v &: $(FINAL_DB) flow/views.tcl flow/setup.tcl
	@mkdir -p $(VIEWS)/work
	$(VIEW_ENV) $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/work/views.log

# Write the timing models and parasitics
# Each corner is written in a session of its own, because with several
# corners loaded every timing model gets the slow clock-to-output.
$(VIEWS)/reedmace_xbar_ss.lib $(VIEWS)/reedmace_xbar.SS.spef &: $(FINAL_DB) flow/views_corner.tcl constraints/func.sdc
	@mkdir -p $(VIEWS)/work
	VIEW_CORNER=SS $(VIEW_ENV) $(VIEWS_OPENROAD) flow/views_corner.tcl 2>&1 | tee $(VIEWS)/work/views_ss.log

$(VIEWS)/reedmace_xbar_tt.lib $(VIEWS)/reedmace_xbar.TT.spef &: $(FINAL_DB) flow/views_corner.tcl constraints/func.sdc
	@mkdir -p $(VIEWS)/work
	VIEW_CORNER=TT $(VIEW_ENV) $(VIEWS_OPENROAD) flow/views_corner.tcl 2>&1 | tee $(VIEWS)/work/views_tt.log

$(VIEWS)/reedmace_xbar_ff.lib $(VIEWS)/reedmace_xbar.FF.spef &: $(FINAL_DB) flow/views_corner.tcl constraints/func.sdc
	@mkdir -p $(VIEWS)/work
	VIEW_CORNER=FF $(VIEW_ENV) $(VIEWS_OPENROAD) flow/views_corner.tcl 2>&1 | tee $(VIEWS)/work/views_ff.log

# Write the constraints of both modes
$(VIEWS)/reedmace_xbar.%.sdc: constraints/%.sdc $(VIEWS)/reedmace_xbar.SS.spef flow/views_sdc.tcl
	VIEW_MODE=$* $(VIEW_ENV) $(VIEWS_OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS)/work/views_$*.log

# Compare the views with the final database
compare-views: $(VIEW_FILES)
	scripts/compare_views.sh $(VIEWS) $(FINAL_DB) 2>&1 | tee $(VIEWS)/work/compare_views.log

# Self-test the comparison on a LEF with one pin removed
# The other views are linked, and only the SS corner is timed.
VIEWS_SELFTEST := build/checks/views-selftest
compare-views-selftest: $(VIEW_FILES)
	@mkdir -p $(VIEWS_SELFTEST)
	ln -sf $(abspath $(filter-out %.lef,$(VIEW_FILES))) $(VIEWS_SELFTEST)/
	rm -f $(VIEWS_SELFTEST)/reedmace_xbar.lef
	awk '/^  PIN lnk2_flit\[7\]$$/ {skip = 1} !skip {print} /^  END lnk2_flit\[7\]$$/ {skip = 0}' \
	  $(VIEWS)/reedmace_xbar.lef > $(VIEWS_SELFTEST)/reedmace_xbar.lef
	@echo "selftest: the check must fail on the LEF without lnk2_flit[7]"
	@if COMPARE_CORNERS=SS scripts/compare_views.sh $(VIEWS_SELFTEST) $(FINAL_DB) \
	    > $(VIEWS_SELFTEST)/compare_views.log 2>&1; then \
	  echo "selftest: FAIL, the check passed a LEF with a pin missing"; exit 1; \
	fi
	@grep "FAIL pin count" $(VIEWS_SELFTEST)/compare_views.log
	@echo "selftest: PASS, the missing pin was rejected"

clean-views:
	rm -rf $(VIEWS)
