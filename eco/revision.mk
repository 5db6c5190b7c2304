# ------------------------------------------------------------------------------
# revision.mk
# Layout and sign-off of the ECO revisions
# ------------------------------------------------------------------------------

# Each revision is made by flow/scripts/revision.tcl from the base's final
# database, with eco/REVISION.tcl as its edit, into build/snare_ofr_REVISION/.
# REVISION_BASE can name another base build folder.
REVISION_BASE  ?= $(BUILD)
REVISION_SPEFS  = $(foreach corner,$(CORNERS),$(REVISION_BASE)/6_final_$(corner).spef)

# The edits read both netlists, and ECO 2 its cone script
REVISION_EDIT   = $(REVISION_BASE)/1_synth.v $(ECO_DIR)/1_synth.v eco/$*.tcl $(wildcard eco/$*_repair.tcl) $(sort $(wildcard eco/*.py))

.PHONY: $(ECO_REVISIONS:%=%-layout) $(ECO_REVISIONS:%=%-signoff) $(ECO_REVISIONS:%=%-own-checks) \
        $(ECO_REVISIONS:%=%-loop-report) eco-checks-bad

$(ECO_REVISIONS:%=%-layout): %-layout: $(ROOT)/build/$(DESIGN)_%/6_final.odb $(ROOT)/build/$(DESIGN)_%/6_final.gds

$(ECO_REVISIONS:%=%-loop-report): %-loop-report: $(ROOT)/build/$(DESIGN)_%/reports/decision_loop.rpt

# ---------------------------------------------------------------- layout
$(ECO_DIRS:%=%/stamps/layout): $(ROOT)/build/$(DESIGN)_%/stamps/layout: FORCE \
        | $(REVISION_BASE)/6_final.odb $(ROOT)/build/$(DESIGN)_%/1_synth.v
	@cd $(ROOT) && $(STAMP) $@ $(REVISION_BASE)/6_final.odb $(REVISION_SPEFS) $(REVISION_EDIT) \
	    flow/scripts/revision.tcl flow/scripts/eco_route.tcl $(BACKEND_SCRIPTS)

# A failed session leaves no database, since it is written before the
# extraction and the netlist
$(ECO_DIRS:%=%/6_final.odb): $(ROOT)/build/$(DESIGN)_%/6_final.odb: $(ROOT)/build/$(DESIGN)_%/stamps/layout
	cd $(ROOT) && PROJECT_ROOT=$(ROOT) BUILD_DIR=$(REVISION_BASE) LANES=$(LANES) DONT_USE_CELLS="$(DONT_USE)" \
	    REV=$* REV_DIR=$(ECO_DIR) REV_NETLIST=$(ECO_DIR)/1_synth.v \
	    $(OPENROAD) $(ROOT)/flow/scripts/revision.tcl 2>&1 | tee $(ECO_DIR)/6_final.log \
	    || { rm -f $@; exit 1; }
	test -f $@
	$(if $(filter $*,$(REPAIRED_REVISIONS)),$(call repair_round,$*))

# ---------------------------------------------------------------- repair round
# A revision listed here gets a second session of revision.tcl on its own
# routed database and extraction, with eco/REVISION_repair.tcl as the edit
# (timing repair), written into repair/ and then moved over the first
# session's files. ECO 2 is listed: its cones load the base's worst path,
# which missed setup by 35.2 ps at SS after its first session in run S6.
# ECO 1 met every corner after its first session and is not listed.
REPAIRED_REVISIONS = eco2
REPAIR_FILES       = 6_final.odb 6_final.def 6_final.v 6_final.sdc \
                     $(foreach corner,$(CORNERS) typical,6_final_$(corner).spef)

define repair_round
cd $(ROOT) && PROJECT_ROOT=$(ROOT) BUILD_DIR=$(ECO_DIR) LANES=$(LANES) DONT_USE_CELLS="$(DONT_USE)" \
    REV=$1_repair REV_DIR=$(ECO_DIR)/repair \
    $(OPENROAD) $(ROOT)/flow/scripts/revision.tcl 2>&1 | tee $(ECO_DIR)/6_final_repair.log \
    || { rm -f $@; exit 1; }
cd $(ECO_DIR)/repair && for file in $(REPAIR_FILES); do test -f $$file || { rm -f $@; exit 1; }; done
cd $(ECO_DIR) && for file in $(REPAIR_FILES); do mv repair/$$file $$file; done
endef

# ---------------------------------------------------------------- GDS
# As the base's, with the KLayout technology's LEF paths relative to the
# revision's DEF
$(ECO_DIRS:%=%/klayout.lyt): $(ROOT)/build/$(DESIGN)_%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template      $< \
	    --output        $@ \
	    --lef-files     $(LEF_FILES) \
	    --reference-dir $(ECO_DIR)

$(ECO_DIRS:%=%/6_final.gds): $(ROOT)/build/$(DESIGN)_%/6_final.gds: \
        $(ROOT)/build/$(DESIGN)_%/6_final.odb $(ROOT)/build/$(DESIGN)_%/klayout.lyt
	cd $(ECO_DIR) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	    -rd design_name=$(DESIGN) \
	    -rd in_def=$(ECO_DIR)/6_final.def \
	    -rd in_files="$(GDS_FILES)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(ECO_DIR)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/6_gds.log

# ---------------------------------------------------------------- pictures and congestion
# The incremental global route of revision.tcl writes no congestion report,
# since the router writes that file only when a gcell overflows. Each
# revision's layout therefore ends with a report of its final database
# (flow/backend.mk, congestion_report) and a picture of the cells that it
# added, changed or removed against the base.
$(ECO_REVISIONS:%=%-layout): %-layout: $(ROOT)/build/$(DESIGN)_%/reports/6_final_congestion.rpt \
        $(ROOT)/build/$(DESIGN)_%/6_final.png

pictures: $(foreach revision,$(ECO_DIRS),$(revision)/6_final.png $(revision)/reports/6_final_congestion.rpt)

$(ECO_DIRS:%=%/reports/6_final_congestion.rpt): $(ROOT)/build/$(DESIGN)_%/reports/6_final_congestion.rpt: \
        $(ROOT)/build/$(DESIGN)_%/6_final.odb flow/scripts/report_congestion.tcl
	$(call congestion_report,$(ECO_DIR)/6_final.odb,$(DESIGN)_$*,$@)

$(ECO_DIRS:%=%/6_final.png): $(ROOT)/build/$(DESIGN)_%/6_final.png: \
        $(ROOT)/build/$(DESIGN)_%/6_final.odb $(REVISION_BASE)/6_final.odb flow/scripts/layout_image.py
	cd $(ROOT) && $(PYTHON_EXE) flow/scripts/layout_image.py --title "$(DESIGN)_$* 6_final" \
	    --base $(REVISION_BASE)/6_final.def $(ECO_DIR)/6_final.def $@ $(LEF_FILES)

# ---------------------------------------------------------------- decision loop
$(ECO_DIRS:%=%/reports/decision_loop.rpt): $(ROOT)/build/$(DESIGN)_%/reports/decision_loop.rpt: \
        $(ROOT)/build/$(DESIGN)_%/6_final.odb flow/scripts/report_loop.tcl
	mkdir -p $(dir $@)
	cd $(ROOT) && PROJECT_ROOT=$(ROOT) CHECK_ODB=$(ECO_DIR)/6_final.odb CHECK_SPEF=$(ECO_DIR)/6_final_slow.spef \
	    CHECK_MODE=func CHECK_CORNER=slow openroad -exit -no_splash -threads $(THREADS) \
	    flow/scripts/report_loop.tcl 2>&1 | grep '^LOOP' > $@.tmp
	mv $@.tmp $@
	cat $@

# ---------------------------------------------------------------- AXI reset
# The base's report of the delay from aresetn to both response valids
# (flow/backend.mk, corner_report), on the revision's extraction
.PHONY: $(ECO_REVISIONS:%=%-reset-valid-report)
$(ECO_REVISIONS:%=%-reset-valid-report): %-reset-valid-report: $(ROOT)/build/$(DESIGN)_%/reports/reset_valids.rpt

$(ECO_DIRS:%=%/reports/reset_valids.rpt): $(ROOT)/build/$(DESIGN)_%/reports/reset_valids.rpt: \
        $(ROOT)/build/$(DESIGN)_%/6_final.odb flow/scripts/report_reset_valids.tcl
	$(call corner_report,$(ECO_DIR),flow/scripts/report_reset_valids.tcl,slow typical fast,RESET_VALID,2 of 2)

# ---------------------------------------------------------------- own checks
# The base's own checks on the revision's files, the four-state run on its
# patched RTL, and the two checks of the change itself: the 1% budget of
# cells added or moved, and the supply shapes against the base. Like the
# base's, they run on what is built and fail on what is missing.
REVISION_CHECKS = $(ECO_DIR)/checks
REVISION_PAIR   = CHECK_BASE_ODB=$(REVISION_BASE)/6_final.odb CHECK_ODB=$(ECO_DIR)/6_final.odb

$(ECO_REVISIONS:%=%-own-checks): %-own-checks:
	@mkdir -p $(REVISION_CHECKS); \
	status=0; \
	for target in floorplan-final scan-shift clock-tree flat-timing; do \
	    CHECK_START_ODB=$(REVISION_BASE)/4_scan.odb \
	    $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk $$target BUILD=$(ECO_DIR) \
	        CHECKS_OUT=$(REVISION_CHECKS) FINAL_ODB=$(ECO_DIR)/6_final.odb SCAN_SOURCE=$(ECO_DIR)/6_final.odb \
	        TIMING_SOURCE=$(ECO_DIR)/6_final.v TIMING_SPEF=$(ECO_DIR)/6_final_CORNER.spef || status=1; \
	done; \
	$(CHECKS_DIR)/four_state.sh $(REVISION_CHECKS)/four_state $(ECO_DIR)/rtl || status=1; \
	for check in eco_budget supply_compare; do \
	    cd $(ROOT) && $(REVISION_PAIR) openroad -exit -no_splash -threads 1 signoff/checks/$$check.tcl \
	        2>&1 | tee $(REVISION_CHECKS)/$$check.log || status=1; \
	done; \
	exit $$status

# Each of the two on a damaged copy of the base, where it must fail
ECO_CHECKS_BAD ?= $(ROOT)/build/eco_checks_bad

eco-checks-bad:
	cd $(ROOT) && tests/checks/eco_checks_bad.sh $(ECO_CHECKS_BAD) $(REVISION_BASE)/6_final.odb

# ---------------------------------------------------------------- sign-off
# The command and the own checks both run even when the other fails
$(ECO_REVISIONS:%=%-signoff): %-signoff: $(ROOT)/build/$(DESIGN)_%/6_final.gds $(ROOT)/build/$(DESIGN)_%/reports/decision_loop.rpt
	$(MAKE) --no-print-directory $*-signoff-run

# ---------------------------------------------------------------- views
# One revision's hand-off views (flow/backend.mk, view-files). The rule
# stands here, since the revisions are named in eco/eco.mk, which is read
# after flow/backend.mk.
.PHONY: $(ECO_REVISIONS:%=%-views)

$(ECO_REVISIONS:%=%-views): %-views:
	$(MAKE) --no-print-directory view-files VIEW_BUILD=$(ROOT)/build/$(DESIGN)_$* VIEW_NAME=$(DESIGN)_$*
