# ------------------------------------------------------------------------------
# checks.mk
# Targets of the project's own sign-off checks
# ------------------------------------------------------------------------------

SHELL := /bin/bash

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHECKS_DIR  := $(CHECKS_ROOT)/signoff/checks

# ---------------------------------------------------------------- inputs
BUILD      ?= $(CHECKS_ROOT)/build/snare_ofr
CHECKS_OUT ?= $(BUILD)/checks
CHECK_JOBS ?= $(or $(THREADS),4)

# The routed design; CORNER in the SPEF name stands for slow, fast or typical.
# TIMING_SOURCE may name a placed database instead, with TIMING_SPEF empty,
# which times it on parasitics estimated from placement.
SCAN_SOURCE   ?= $(BUILD)/6_final.odb
TIMING_SOURCE ?= $(BUILD)/6_final.v
TIMING_SPEF   ?= $(BUILD)/6_final_CORNER.spef

export CHECK_JOBS

# The floorplan check of placement (utilization at the start of placement,
# keep-out, macros, pins, layers, chains, SLVT share) runs again on the
# final database, where repair and the trees have added cells
FINAL_ODB  ?= $(BUILD)/6_final.odb
FLOW_HOME  ?= /opt/orfs/flow
CHECK_LANES ?= $(or $(LANES),5)

.PHONY: own-checks own-checks-bad scan-shift four-state clock-tree flat-timing floorplan-final

# ---------------------------------------------------------------- all checks
# Every check runs even after one fails, and the target fails if any did
own-checks:
	@status=0; \
	for target in floorplan-final four-state scan-shift clock-tree flat-timing; do \
	    $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk $$target BUILD=$(BUILD) CHECKS_OUT=$(CHECKS_OUT) \
	        SCAN_SOURCE=$(SCAN_SOURCE) TIMING_SOURCE=$(TIMING_SOURCE) TIMING_SPEF=$(TIMING_SPEF) || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- each check
floorplan-final:
	mkdir -p $(CHECKS_OUT)
	cd $(CHECKS_ROOT) && PROJECT_ROOT=$(CHECKS_ROOT) BUILD_DIR=$(BUILD) LANES=$(CHECK_LANES) \
	    FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(FINAL_ODB) \
	    openroad -exit -no_splash -threads $(CHECK_JOBS) flow/scripts/check_floorplan.tcl \
	    2>&1 | tee $(CHECKS_OUT)/floorplan_final.log; exit $${PIPESTATUS[0]}

four-state:
	$(CHECKS_DIR)/four_state.sh $(CHECKS_OUT)/four_state

scan-shift:
	$(CHECKS_DIR)/scan_shift.sh $(SCAN_SOURCE) $(CHECKS_OUT)/scan_shift

# Insertion and balance at SS and FF, clock-pin slew of registers, SRAMs and
# clock gates at TT
clock-tree:
	$(CHECKS_DIR)/timing_sessions.sh clock_tree $(CHECKS_DIR)/clock_tree.tcl "slow fast typical" \
	    $(CHECKS_OUT)/clock_tree $(TIMING_SOURCE) $(TIMING_SPEF)

flat-timing:
	$(CHECKS_DIR)/timing_sessions.sh flat_timing $(CHECKS_DIR)/flat_timing.tcl "slow fast typical" \
	    $(CHECKS_OUT)/flat_timing $(TIMING_SOURCE) $(TIMING_SPEF)

# ---------------------------------------------------------------- bad inputs
own-checks-bad:
	$(CHECKS_ROOT)/tests/checks/run_bad_inputs.sh $(CHECKS_OUT)/bad_inputs $(SCAN_SOURCE) $(TIMING_SOURCE) $(TIMING_SPEF)
