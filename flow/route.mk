# Routing, final database and GDS

ROUTE_OPENROAD := openroad -no_init -exit -threads 10
PLATFORM_HOME := $(FLOW_HOME)/platforms/asap7

.PHONY: route eco finish gds route-pictures

# Route globally and in detail
INPUTS_route := $(RESULTS)/6_cts.odb flow/route.tcl flow/hold_repair.tcl constraints/func.sdc
$(STAMPS)/route.hash: $(INPUTS_route)
route: $(RESULTS)/7_route.odb
$(RESULTS)/7_route.odb: $(STAMPS)/route.hash
	$(ROUTE_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/7_route.log

# Repair timing on the routed database
# Extract the routed database once, list the clock pins over the slew limit
# at TT, repair the functional mode, list the tight functional paths, repair
# shift-mode hold, and route the changes of both rounds in one detailed route.
INPUTS_eco := $(RESULTS)/7_route.odb flow/eco.tcl flow/hold_repair.tcl constraints/func.sdc constraints/shift.sdc
$(STAMPS)/eco.hash: $(INPUTS_eco)
eco: $(RESULTS)/7_eco.odb
$(RESULTS)/7_eco.odb: $(STAMPS)/eco.hash
	ECO_STEP=extract ECO_MODE=func $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco_extract.log
	ECO_STEP=clock ECO_MODE=func $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco_clock.log
	ECO_STEP=repair ECO_MODE=func $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco.log
	ECO_STEP=critical ECO_MODE=shift $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco_critical.log
	ECO_STEP=repair ECO_MODE=shift $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco_shift.log

# Write the final database, netlist and parasitics
INPUTS_finish := $(RESULTS)/7_eco.odb flow/finish.tcl constraints/func.sdc
$(STAMPS)/finish.hash: $(INPUTS_finish)
finish: $(RESULTS)/8_final.odb $(RESULTS)/8_final.gds
$(RESULTS)/8_final.odb: $(STAMPS)/finish.hash
	$(ROUTE_OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/8_finish.log

$(RESULTS)/8_final.def $(RESULTS)/8_final.v: $(RESULTS)/8_final.odb

# Stream the GDS
# KLayout finds the LEF files relative to the DEF, so the technology file is
# written beside it. The VOQ macros have no layout in the kit and stay empty.
GDS_LEFS := $(PLATFORM_HOME)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_HOME)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_HOME)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_HOME)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(RESULTS)/8_final.gds
$(RESULTS)/8_final.gds: $(RESULTS)/8_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_HOME)/KLayout/asap7.lyt \
	  --output $(RESULTS)/8_final.lyt --lef-files $(GDS_LEFS) --reference-dir $(RESULTS)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=reedmace_xbar \
	  -rd in_def=$(RESULTS)/8_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(RESULTS)/8_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/8_gds.log
	@if grep -q "ERROR" $(LOGS)/8_gds.log; then echo "gds: errors in the merge"; rm -f $@; exit 1; fi

# Draw the congestion and the routed layout
route-pictures: $(RESULTS)/7_route.odb $(RESULTS)/8_final.gds
	CONGESTION_DB=$(RESULTS)/7_1_grt.odb QT_QPA_PLATFORM=offscreen $(ROUTE_OPENROAD) \
	  scripts/layout_picture_congestion.tcl 2>&1 | tee $(LOGS)/7_congestion_picture.log
	klayout -b -r scripts/layout_picture.py -rd gds=$(RESULTS)/8_final.gds \
	  -rd png=$(RESULTS)/8_final_layout.png 2>&1 | tee $(LOGS)/8_layout_picture.log
