# ------------------------------------------------------------------------------
# config.mk
# Synthesis settings for OpenROAD-flow-scripts
# ------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

# ---------------------------------------------------------------- design
export DESIGN_NAME     = snare_ofr
export DESIGN_NICKNAME = snare_ofr
export PLATFORM        = asap7

LANES ?= 5
export FLOW_VARIANT       = lanes$(LANES)
export VERILOG_TOP_PARAMS = LANES $(LANES)

RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc

# ---------------------------------------------------------------- memories
SRAM_NAMES = fakeram_256x128 fakeram7_256x34 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# ---------------------------------------------------------------- synthesis
# Timing corner of the sign-off setup check
export CORNER = WC

# Unpacked array ports need the slang front end
export SYNTH_HDL_FRONTEND = slang

# LVT first gives the flops and clock buffers; RVT and SLVT serve the logic
# where speed or leakage asks for them (SLVT is held to 35% of cells)
export ASAP7_USE_VT = LVT RVT SLVT

# No FAx1/HAxp5 adder map and no generic ABC pass inside synth: the adder
# map gave slow carry chains at this size, and the one ABC run below maps
# every operator for delay
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Period that ABC maps against, equal to the core clock
export ABC_CLOCK_PERIOD_IN_PS = 909

# Only the vote_sum modules keep their boundary, so that the 7-bit centre
# port survives to layout. Every other module is flattened: a kept
# carry-save tree cannot see the constant rows at its inputs, and the first
# synthesis carried about 13,600 cells computing on tied-low inputs, all on
# one TIELO net of 5,312 loads
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/scripts/synth_keep.tcl

# DONT_USE_CELLS is set on make's command line by the project's Makefile,
# since the platform overwrites it here; it adds DFFHQx4, which has no scan twin
