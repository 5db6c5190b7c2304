# ------------------------------------------------------------------------------
# Makefile
# Snare-OFR implementation flow and tests
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow

# ---------------------------------------------------------------- settings
DESIGN    = snare_ofr
LANES    ?= 5
THREADS  ?= 4
BUILD    ?= $(ROOT)/build/$(DESIGN)
ORFS_WORK = $(BUILD)/orfs
RESULTS   = $(ORFS_WORK)/results/asap7/$(DESIGN)/lanes$(LANES)
OPENROAD  = openroad -exit -no_splash -threads $(THREADS)

# The platform overwrites DONT_USE_CELLS in its own config, so it is given
# here; DFFHQx4 is added because it has no scan twin
DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach name,fakeram_256x128 fakeram7_256x34 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(name).lef)
PYTHON_EXE ?= python3

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       WORK_HOME=$(ORFS_WORK) \
       LANES=$(LANES) \
       NUM_CORES=$(THREADS) \
       DONT_USE_CELLS="$(DONT_USE)"

STAGE = cd $(ROOT) && PROJECT_ROOT=$(ROOT) BUILD_DIR=$(BUILD) LANES=$(LANES) \
        DONT_USE_CELLS="$(DONT_USE)" $(OPENROAD)

export PROJECT_ROOT = $(ROOT)

.PHONY: all synth floorplan pdn scan place cts route finish test test-model test-units check check-bad report early ci-flow image clean

all: place

# ---------------------------------------------------------------- stamps
# Each stage depends on a stamp of its inputs' content (flow/scripts/stamp.sh),
# so a stage reruns when what it reads changes, not when a file's date does
STAMPS = $(BUILD)/stamps
STAMP  = $(ROOT)/flow/scripts/stamp.sh

SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/scripts/synth_keep.tcl \
                   flow/scripts/check_synth.tcl constraints/func.sdc constraints/common.sdc
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/common.tcl \
                   constraints/func.sdc constraints/common.sdc
PDN_INPUTS       = $(BUILD)/2_floorplan.odb flow/scripts/pdn.tcl flow/scripts/common.tcl
SCAN_INPUTS      = $(BUILD)/3_pdn.odb flow/scripts/scan_replace.tcl flow/scripts/common.tcl
GLOBAL_INPUTS    = $(BUILD)/4_scan.odb flow/scripts/global_place.tcl flow/scripts/lane_regions.tcl \
                   flow/scripts/common.tcl flow/scripts/reports.tcl constraints/func.sdc constraints/common.sdc
SPARES_INPUTS    = $(BUILD)/5_1_global.odb flow/scripts/spares.tcl flow/scripts/common.tcl \
                   flow/scripts/reports.tcl constraints/func.sdc constraints/common.sdc
PLACE_INPUTS     = $(BUILD)/5_2_spares.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
                   flow/scripts/lane_regions.tcl flow/scripts/common.tcl flow/scripts/reports.tcl \
                   constraints/func.sdc constraints/common.sdc

.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(STAMPS)/floorplan: FORCE | $(BUILD)/1_synth.v
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(STAMPS)/pdn: FORCE | $(BUILD)/2_floorplan.odb
	@$(STAMP) $@ $(PDN_INPUTS)

$(STAMPS)/scan: FORCE | $(BUILD)/3_pdn.odb
	@$(STAMP) $@ $(SCAN_INPUTS)

$(STAMPS)/global: FORCE | $(BUILD)/4_scan.odb
	@$(STAMP) $@ $(GLOBAL_INPUTS)

$(STAMPS)/spares: FORCE | $(BUILD)/5_1_global.odb
	@$(STAMP) $@ $(SPARES_INPUTS)

$(STAMPS)/place: FORCE | $(BUILD)/5_2_spares.odb
	@$(STAMP) $@ $(PLACE_INPUTS)

# ---------------------------------------------------------------- synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/synth
	mkdir -p $(BUILD)
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/lanes$(LANES)/synth_stat.txt $(BUILD)/1_synth_stat.txt
	$(STAGE) $(ROOT)/flow/scripts/check_synth.tcl | tee $(BUILD)/1_synth_check.log

# ---------------------------------------------------------------- floorplan
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(STAGE) $(ROOT)/flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

# ---------------------------------------------------------------- power grid
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(STAGE) $(ROOT)/flow/scripts/pdn.tcl 2>&1 | tee $(BUILD)/3_pdn.log

# ---------------------------------------------------------------- scan flops
scan: $(BUILD)/4_scan.odb

$(BUILD)/4_scan.odb: $(STAMPS)/scan
	$(STAGE) $(ROOT)/flow/scripts/scan_replace.tcl 2>&1 | tee $(BUILD)/4_scan.log

# ---------------------------------------------------------------- placement
# Global placement, then the spare-cell groups, then scan stitching, repair
# and legalization of both
place: $(BUILD)/5_place.odb

$(BUILD)/5_1_global.odb: $(STAMPS)/global
	$(STAGE) $(ROOT)/flow/scripts/global_place.tcl 2>&1 | tee $(BUILD)/5_1_global.log

$(BUILD)/5_2_spares.odb: $(STAMPS)/spares
	$(STAGE) $(ROOT)/flow/scripts/spares.tcl 2>&1 | tee $(BUILD)/5_2_spares.log

$(BUILD)/5_place.odb: $(STAMPS)/place
	$(STAGE) $(ROOT)/flow/scripts/place.tcl 2>&1 | tee $(BUILD)/5_place.log
	$(STAGE) $(ROOT)/flow/scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/5_check.log

# ---------------------------------------------------------------- later stages
include $(ROOT)/flow/backend.mk
include $(ROOT)/eco/eco.mk
include $(ROOT)/eco/revision.mk
include $(ROOT)/signoff/checks/checks.mk

# ---------------------------------------------------------------- checks
check: $(BUILD)/5_place.odb
	$(STAGE) $(ROOT)/flow/scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/5_check.log

check-bad: $(BUILD)/5_place.odb
	cd $(ROOT) && BUILD=$(BUILD) THREADS=$(THREADS) tests/flow/check_floorplan_bad.sh

report: $(BUILD)/5_place.odb
	$(STAGE) $(ROOT)/flow/scripts/report_place.tcl 2>&1 | tee $(BUILD)/5_report.log

early: $(BUILD)/5_place.odb
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/5_place.odb --out $(BUILD)/signoff_early

image: $(BUILD)/5_place.png

$(BUILD)/5_place.png: $(BUILD)/5_place.odb flow/scripts/layout_image.py
	$(STAGE) $(ROOT)/flow/scripts/write_def.tcl
	$(PYTHON_EXE) flow/scripts/layout_image.py $(BUILD)/5_place.def $@ $(LEF_FILES)

ci-flow: place check-bad early

# Reference model, unit benches, then the sign-off command's function checks
test: test-model test-units
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(ROOT)/build/signoff/function

test-model:
	cd $(ROOT) && python3 -m pytest -q -p no:cacheprovider model

test-units:
	cd $(ROOT) && tests/unit/run_control.sh
	cd $(ROOT) && tests/unit/run_front_end.sh
	cd $(ROOT) && tests/unit/run_window_unit.sh
	cd $(ROOT) && tests/unit/run_median_lane.sh

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------- sign-off
# make signoff builds the base to GDS, then each ECO revision from the base's
# final database, and runs the signoff command and the project's own checks
# on all three. One detailed route runs at a time, since each takes about
# 25 GB: the revisions are laid out one after the other, and each sign-off
# runs in the background beside the next layout, with its log under
# build/signoff_logs/. Every part runs even when another fails, and the
# target fails if any did. SIGNOFF_FLAGS can add --record after a change
# that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS   = $(ROOT)/build/signoff_logs
SIGNOFF_PARTS  = $(DESIGN) $(ECO_REVISIONS:%=$(DESIGN)_%)

.PHONY: signoff signoff-base signoff-base-run $(ECO_REVISIONS:%=%-signoff-run) signoff-summary

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.status; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(BUILD)/6_final.gds $(BUILD)/reports/decision_loop.rpt \
	        $(BUILD)/6_final.png $(BUILD)/7_groute_congestion.png $(BUILD)/reports/6_final_congestion.rpt; then \
	    $(MAKE) --no-print-directory signoff-base-run > $(SIGNOFF_LOGS)/$(DESIGN).log 2>&1 & \
	    for revision in $(ECO_REVISIONS); do \
	        if $(MAKE) --no-print-directory $$revision-layout $$revision-loop-report; then \
	            $(MAKE) --no-print-directory $$revision-signoff-run > $(SIGNOFF_LOGS)/$(DESIGN)_$$revision.log 2>&1 & \
	        else \
	            echo "layout of $(DESIGN)_$$revision failed" > $(SIGNOFF_LOGS)/$(DESIGN)_$$revision.log; \
	            echo 1 > $(SIGNOFF_LOGS)/$(DESIGN)_$$revision.status; \
	        fi; \
	    done; \
	    wait; \
	else \
	    echo "layout of $(DESIGN) failed" > $(SIGNOFF_LOGS)/$(DESIGN).log; \
	    echo 1 > $(SIGNOFF_LOGS)/$(DESIGN).status; \
	fi; \
	echo "make signoff wall time $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory signoff-summary

# One line a part: its verdict, the own checks' result and the log
signoff-summary:
	@status=0; \
	for part in $(SIGNOFF_PARTS); do \
	    log=$(SIGNOFF_LOGS)/$$part.log; \
	    verdict=$$(grep -h '^SIGNOFF ' $$log 2>/dev/null | tail -n 1); \
	    checks=$$(grep -h '^OWN CHECKS ' $$log 2>/dev/null | tail -n 1); \
	    result=$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null || echo 1); \
	    echo "$$part: $${verdict:-no signoff verdict}; $${checks:-OWN CHECKS not run}; exit $$result; log $$log"; \
	    [[ "$$result" == 0 ]] || status=1; \
	done; \
	exit $$status

# The base alone, as before the revisions: layout, signoff and own checks
signoff-base: $(BUILD)/6_final.gds $(BUILD)/reports/decision_loop.rpt
	$(MAKE) --no-print-directory signoff-base-run

# The runs themselves, with no prerequisites, so that a run in the
# background never looks at the stages that another make is building
signoff-base-run:
	@status=0; checks=PASS; \
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ROOT)/build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory own-checks || { status=1; checks=FAIL; }; \
	echo "OWN CHECKS $$checks $(DESIGN)"; \
	mkdir -p $(SIGNOFF_LOGS); echo $$status > $(SIGNOFF_LOGS)/$(DESIGN).status; \
	exit $$status

$(ECO_REVISIONS:%=%-signoff-run): %-signoff-run:
	@status=0; checks=PASS; \
	cd $(ROOT) && signoff run signoff/$(DESIGN)_$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ROOT)/build/signoff/$(DESIGN)_$* || status=1; \
	$(MAKE) --no-print-directory $*-own-checks || { status=1; checks=FAIL; }; \
	echo "OWN CHECKS $$checks $(DESIGN)_$*"; \
	mkdir -p $(SIGNOFF_LOGS); echo $$status > $(SIGNOFF_LOGS)/$(DESIGN)_$*.status; \
	exit $$status

# ---------------------------------------------------------------- release
# The release bars of the signoff command for every part, on what make
# signoff built; the three runs go side by side, each with its log under
# build/signoff_logs/, and the target fails if any does
RELEASE_JOBS ?= 5
.PHONY: release
release:
	@mkdir -p $(SIGNOFF_LOGS); \
	for part in $(SIGNOFF_PARTS); do \
	    ( cd $(ROOT) && signoff run signoff/$$part.toml --release -j $(RELEASE_JOBS) \
	        --out $(ROOT)/build/signoff/release_$$part > $(SIGNOFF_LOGS)/release_$$part.log 2>&1; \
	      echo $$? > $(SIGNOFF_LOGS)/release_$$part.status ) & \
	done; \
	wait; \
	status=0; \
	for part in $(SIGNOFF_PARTS); do \
	    echo "$$part: $$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/release_$$part.log | tail -n 1); log $(SIGNOFF_LOGS)/release_$$part.log"; \
	    [[ "$$(cat $(SIGNOFF_LOGS)/release_$$part.status)" == 0 ]] || status=1; \
	done; \
	exit $$status
