# ------------------------------------------------------------------------------
# eco.mk
# Patched RTL and synthesis of the ECO revisions
# ------------------------------------------------------------------------------

# Each revision's RTL is a copy of rtl/ with eco/REVISION.patch applied, and
# it is synthesized by the base's ORFS run, its settings and its check
ECO_REVISIONS = eco1 eco2
ECO_DIRS      = $(foreach revision,$(ECO_REVISIONS),$(ROOT)/build/$(DESIGN)_$(revision))
ECO_DIR       = $(ROOT)/build/$(DESIGN)_$*

# Base synthesis inputs other than the RTL, as the base stamps them
ECO_SETTINGS = $(filter-out rtl/%,$(SYNTH_INPUTS))
BASE_RTL     = $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

.PHONY: $(ECO_REVISIONS:%=%-rtl) $(ECO_REVISIONS:%=%-synth)

$(ECO_REVISIONS:%=%-rtl): %-rtl: $(ROOT)/build/$(DESIGN)_%/rtl/

$(ECO_REVISIONS:%=%-synth): %-synth: $(ROOT)/build/$(DESIGN)_%/1_synth.v

# ---------------------------------------------------------------- patched RTL
$(ECO_DIRS:%=%/stamps/rtl): $(ROOT)/build/$(DESIGN)_%/stamps/rtl: FORCE
	@cd $(ROOT) && $(STAMP) $@ $(BASE_RTL) eco/$*.patch

# The copy is made whole in a work folder, so a failed patch leaves no copy
# and no file of an older patch survives; fuzz 0 rejects a patch that no
# longer matches the frozen RTL exactly
$(ECO_DIRS:%=%/rtl/): $(ROOT)/build/$(DESIGN)_%/rtl/: $(ROOT)/build/$(DESIGN)_%/stamps/rtl
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/patch_work
	mkdir -p $(ECO_DIR)/patch_work
	cp -r $(ROOT)/rtl $(ECO_DIR)/patch_work/
	cd $(ECO_DIR)/patch_work && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ROOT)/eco/$*.patch
	mv $(ECO_DIR)/patch_work/rtl $(ECO_DIR)/rtl
	rmdir $(ECO_DIR)/patch_work
	touch $(ECO_DIR)/rtl

# ---------------------------------------------------------------- synthesis
$(ECO_DIRS:%=%/stamps/synth): $(ROOT)/build/$(DESIGN)_%/stamps/synth: FORCE | $(ROOT)/build/$(DESIGN)_%/rtl/
	@cd $(ROOT) && $(STAMP) $@ $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ECO_DIR)/rtl/*.sv))) $(ECO_SETTINGS)

# RTL_FILES and WORK_HOME override the base's on the command line. The ORFS
# work folder is cleared first, because ORFS judges its own results by date
$(ECO_DIRS:%=%/1_synth.v): $(ROOT)/build/$(DESIGN)_%/1_synth.v: $(ROOT)/build/$(DESIGN)_%/stamps/synth
	rm -rf $(ECO_DIR)/orfs
	$(ORFS) WORK_HOME=$(ECO_DIR)/orfs RTL_FILES="$(sort $(wildcard $(ECO_DIR)/rtl/*.sv))" synth
	cp $(ECO_DIR)/orfs/results/asap7/$(DESIGN)/lanes$(LANES)/1_2_yosys.v $@
	cp $(ECO_DIR)/orfs/reports/asap7/$(DESIGN)/lanes$(LANES)/synth_stat.txt $(ECO_DIR)/1_synth_stat.txt
	cd $(ROOT) && PROJECT_ROOT=$(ROOT) BUILD_DIR=$(ECO_DIR) LANES=$(LANES) \
	    $(OPENROAD) $(ROOT)/flow/scripts/check_synth.tcl | tee $(ECO_DIR)/1_synth_check.log
