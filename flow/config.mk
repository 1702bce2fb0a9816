# Reedmace-XBAR synthesis settings

REPO_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME     = reedmace_xbar
export DESIGN_NICKNAME = reedmace_xbar
export PLATFORM        = asap7
export VERILOG_FILES   = $(sort $(wildcard $(REPO_HOME)/rtl/*.sv))
export SDC_FILE        = $(REPO_HOME)/constraints/func.sdc

# SystemVerilog front end
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# Register names
# The stock script runs inside flow/synth.tcl, so that flops which opt_dff
# rebuilds late still take their register names.
export SYNTH_SCRIPT = $(REPO_HOME)/flow/synth.tcl

# Corner and threshold voltages
# The clock wrappers instantiate SLVT cells and the port drivers are RVT, so
# all three flavours are read. The Makefile keeps RVT and SLVT out of mapping.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping for speed
# The stock full-adder map gives slow carry chains on this kit.
export ADDER_MAP_FILE        =
export ABC_AREA              = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# VOQ macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
