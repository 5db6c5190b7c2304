# ------------------------------------------------------------------------------
# backend.mk
# Clock trees, routing, finish, GDS and hand-off views
# ------------------------------------------------------------------------------

.PHONY: cts route eco hold-repair finish gds views loop-report crossing-report reset-valid-report

# ---------------------------------------------------------------- corners
# The platform's WC and BC Liberty lists in the three Vt flavours; the SRAM
# views are typical only and serve both corners
LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
SRAM_LIBS = $(foreach name,fakeram_256x128 fakeram7_256x34 fakeram7_256x32,$(LIB_DIR)/$(name).lib)

corner_libs = $(foreach vt,LVT RVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(SRAM_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)

BACKEND_SCRIPTS = flow/scripts/corners.tcl flow/scripts/reports.tcl constraints/func.sdc constraints/common.sdc

# Clock-pin slew of a stage's database at TT, where sign-off limits it:
# database, tag and, for a routed database, its SPEF
clock_slew = cd $(ROOT) && PROJECT_ROOT=$(ROOT) CHECK_MODE=func CHECK_CORNER=typical \
             CHECK_ODB=$(1) SLEW_TAG=$(2) $(if $(3),CHECK_SPEF=$(3)) \
             openroad -exit -no_splash -threads $(THREADS) flow/scripts/clock_slew.tcl

# ---------------------------------------------------------------- clock trees
cts: $(BUILD)/6_cts.odb

$(STAMPS)/cts: FORCE | $(BUILD)/5_place.odb
	@$(STAMP) $@ $(BUILD)/5_place.odb $(BUILD)/scan_chains.txt flow/scripts/cts.tcl \
	    flow/scripts/scan_order.tcl flow/scripts/clock_slew.tcl $(BACKEND_SCRIPTS)

$(BUILD)/6_cts.odb: $(STAMPS)/cts
	$(STAGE) $(ROOT)/flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/6_cts.log
	$(call clock_slew,$@,CTS) 2>&1 | grep '^CTS clock-pin slew' | tee -a $(BUILD)/6_cts.log

# ---------------------------------------------------------------- routing
route: $(BUILD)/8_route.odb

$(STAMPS)/groute: FORCE | $(BUILD)/6_cts.odb
	@$(STAMP) $@ $(BUILD)/6_cts.odb flow/scripts/global_route.tcl $(BACKEND_SCRIPTS)

$(BUILD)/7_groute.odb: $(STAMPS)/groute
	$(STAGE) $(ROOT)/flow/scripts/global_route.tcl 2>&1 | tee $(BUILD)/7_groute.log

$(STAMPS)/route: FORCE | $(BUILD)/7_groute.odb
	@$(STAMP) $@ $(BUILD)/7_groute.odb flow/scripts/detail_route.tcl

$(BUILD)/8_route.odb: $(STAMPS)/route
	$(STAGE) $(ROOT)/flow/scripts/detail_route.tcl 2>&1 | tee $(BUILD)/8_route.log

# ---------------------------------------------------------------- ECO
# One repair round on the routed database's extraction: unchanged cells stay
# locked, and only the nets whose pins changed or moved are routed again
eco: $(BUILD)/8_eco.odb

$(STAMPS)/extract: FORCE | $(BUILD)/8_route.odb
	@$(STAMP) $@ $(BUILD)/8_route.odb flow/scripts/extract.tcl

$(BUILD)/8_route.spef: $(STAMPS)/extract
	$(STAGE) $(ROOT)/flow/scripts/extract.tcl 2>&1 | tee $(BUILD)/8_extract.log

$(STAMPS)/eco: FORCE | $(BUILD)/8_route.spef
	@$(STAMP) $@ $(BUILD)/8_route.odb $(BUILD)/8_route.spef flow/scripts/eco.tcl flow/scripts/eco_route.tcl $(BACKEND_SCRIPTS)

$(BUILD)/8_eco.odb: $(STAMPS)/eco
	$(STAGE) $(ROOT)/flow/scripts/eco.tcl 2>&1 | tee $(BUILD)/8_eco.log

# ---------------------------------------------------------------- hold repair
# Hold below the margin on the round's rerouted wires is repaired, and every
# signal net is routed again from its guides (hold_repair.tcl). The session loads the
# fast corner alone, so that the port budgets count from its own mean arrival
hold-repair: $(BUILD)/8_hold.odb

$(STAMPS)/extract_eco: FORCE | $(BUILD)/8_eco.odb
	@$(STAMP) $@ $(BUILD)/8_eco.odb flow/scripts/extract_stage.tcl

$(BUILD)/8_eco.spef: $(STAMPS)/extract_eco
	export EXTRACT_STAGE=8_eco; $(STAGE) $(ROOT)/flow/scripts/extract_stage.tcl 2>&1 | tee $(BUILD)/8_eco_extract.log

$(STAMPS)/hold: FORCE | $(BUILD)/8_eco.spef
	@$(STAMP) $@ $(BUILD)/8_eco.odb $(BUILD)/8_eco.spef flow/scripts/hold_repair.tcl flow/scripts/eco_route.tcl $(BACKEND_SCRIPTS)

$(BUILD)/8_hold.odb: $(STAMPS)/hold
	export CORNERS=fast; $(STAGE) $(ROOT)/flow/scripts/hold_repair.tcl 2>&1 | tee $(BUILD)/8_hold.log

# ---------------------------------------------------------------- finish
# Database, DEF, netlist, SPEF of each corner and SDC in one session
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.png $(BUILD)/7_groute_congestion.png $(BUILD)/reports/6_final_congestion.rpt

$(STAMPS)/finish: FORCE | $(BUILD)/8_hold.odb
	@$(STAMP) $@ $(BUILD)/8_hold.odb flow/scripts/finish.tcl $(BACKEND_SCRIPTS)

$(BUILD)/6_final.odb: $(STAMPS)/finish
	$(STAGE) $(ROOT)/flow/scripts/finish.tcl 2>&1 | tee $(BUILD)/6_final.log
	$(call clock_slew,$@,FINISH,$(BUILD)/6_final_typical.spef) 2>&1 \
	    | grep '^FINISH clock-pin slew' | tee -a $(BUILD)/6_final.log

# ---------------------------------------------------------------- pictures and congestion
# The routed picture shows cell density, macros, keep-out, regions, spare
# cells and pins. make pictures builds them for the base and every revision.
.PHONY: pictures
pictures: $(BUILD)/6_final.png $(BUILD)/7_groute_congestion.png $(BUILD)/reports/6_final_congestion.rpt

$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/scripts/layout_image.py
	cd $(ROOT) && $(PYTHON_EXE) flow/scripts/layout_image.py --title "$(DESIGN) 6_final" $(BUILD)/6_final.def $@ $(LEF_FILES)

# Gcell congestion of a database: demand over free tracks per layer and the
# fullest gcells, with every gcell in a CSV beside the report. On a global
# route stage it reads the stage's own usage, on a final database it global
# routes the final netlist in memory. Database, tag and report
define congestion_report
mkdir -p $(dir $3)
cd $(ROOT) && CONGESTION_ODB=$1 CONGESTION_TAG=$2 CONGESTION_CSV=$(3:.rpt=.csv) \
    openroad -exit -no_splash -threads $(THREADS) flow/scripts/report_congestion.tcl > $3.log 2>&1 \
    || { tail -5 $3.log; exit 1; }
grep '^CONGESTION' $3.log > $3.tmp
grep -q '^CONGESTION $2 done after' $3.tmp || { tail -5 $3.log; exit 1; }
mv $3.tmp $3
cat $3
endef

$(BUILD)/reports/7_groute_congestion.rpt: $(BUILD)/7_groute.odb flow/scripts/report_congestion.tcl
	$(call congestion_report,$(BUILD)/7_groute.odb,$(DESIGN)_7_groute,$@)

$(BUILD)/reports/6_final_congestion.rpt: $(BUILD)/6_final.odb flow/scripts/report_congestion.tcl
	$(call congestion_report,$(BUILD)/6_final.odb,$(DESIGN),$@)

$(BUILD)/7_groute_congestion.png: $(BUILD)/reports/7_groute_congestion.rpt flow/scripts/congestion_map.py
	cd $(ROOT) && $(PYTHON_EXE) flow/scripts/congestion_map.py --title "$(DESIGN) 7_groute gcell congestion" \
	    $(BUILD)/reports/7_groute_congestion.csv $@

# ---------------------------------------------------------------- GDS
# The platform's KLayout technology carries the layer map; its LEF paths are
# written relative to the DEF's folder, or the signal vias are lost
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/6_final.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template      $< \
	    --output        $@ \
	    --lef-files     $(LEF_FILES) \
	    --reference-dir $(BUILD)

# The SRAMs have no layout in the kit and stay empty cells
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	cd $(BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	    -rd design_name=$(DESIGN) \
	    -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(GDS_FILES)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/6_gds.log

# ---------------------------------------------------------------- views
# The hand-off views of each revision, under its build folder's views/:
# database, GDS, abstract LEF, a timing model at SS, TT and FF, netlist,
# SPEF of each corner and the SDC of each mode. make views builds them for
# the base and every ECO revision from their final databases (made first
# where out of date); make eco1-views builds one revision's set.
VIEW_CORNERS = slow typical fast
VIEW_MODES   = func shift
VIEW_BUILD  ?= $(BUILD)
VIEW_NAME   ?= $(DESIGN)
VIEWS        = $(VIEW_BUILD)/views
VIEW_STAGE   = cd $(ROOT) && PROJECT_ROOT=$(ROOT) BUILD_DIR=$(VIEW_BUILD) VIEW_NAME=$(VIEW_NAME) \
               VIEW_CORNERS="$(VIEW_CORNERS)" $(OPENROAD)

export TYPICAL_LIB_FILES = $(call corner_libs,TT)

.PHONY: view-files

views:
	$(MAKE) --no-print-directory view-files VIEW_BUILD=$(BUILD) VIEW_NAME=$(DESIGN)
	$(foreach revision,$(ECO_REVISIONS),$(MAKE) --no-print-directory $(revision)-views;)

VIEW_FILES = $(VIEWS)/$(VIEW_NAME).odb $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).v \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib $(VIEWS)/$(VIEW_NAME)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_NAME)_$(mode).sdc)

view-files: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# One openroad session for each corner's timing model; the abstract comes
# from the first corner's session
$(VIEWS)/$(VIEW_NAME)_%.lib: $(VIEW_BUILD)/6_final.odb flow/scripts/write_views.tcl
	mkdir -p $(VIEWS)
	export VIEW_CORNER=$*; $(VIEW_STAGE) $(ROOT)/flow/scripts/write_views.tcl 2>&1 | tee $(VIEWS)/write_views_$*.log

$(VIEWS)/$(VIEW_NAME).lef: $(VIEWS)/$(VIEW_NAME)_$(firstword $(VIEW_CORNERS)).lib
	test -f $@

$(VIEWS)/$(VIEW_NAME)_%.sdc: $(VIEW_BUILD)/6_final.odb flow/scripts/write_mode_sdc.tcl constraints/%.sdc
	mkdir -p $(VIEWS)
	export VIEW_MODE=$*; $(VIEW_STAGE) $(ROOT)/flow/scripts/write_mode_sdc.tcl 2>&1 | tee $(VIEWS)/write_sdc_$*.log

$(VIEWS)/$(VIEW_NAME)_%.spef: $(VIEW_BUILD)/6_final.odb
	mkdir -p $(VIEWS)
	cp $(VIEW_BUILD)/6_final_$*.spef $@

$(VIEWS)/$(VIEW_NAME).v: $(VIEW_BUILD)/6_final.odb
	mkdir -p $(VIEWS)
	cp $(VIEW_BUILD)/6_final.v $@

$(VIEWS)/$(VIEW_NAME).odb: $(VIEW_BUILD)/6_final.odb
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(VIEW_NAME).gds: $(VIEW_BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# ---------------------------------------------------------------- reports by corner
# A report on a final database and its extraction, one openroad session a
# corner: build folder, script, corners, the tag of its lines and what the
# tag's closing line must say after the corner. A corner whose log lacks that
# line fails the report
define corner_report
mkdir -p $(dir $@)
rm -f $@.tmp
for corner in $3; do \
    cd $(ROOT) && PROJECT_ROOT=$(ROOT) CHECK_ODB=$1/6_final.odb CHECK_SPEF=$1/6_final_$$corner.spef \
        CHECK_MODE=func CHECK_CORNER=$$corner openroad -exit -no_splash -threads $(THREADS) \
        $2 > $@.$$corner.log 2>&1; \
    grep -q "^$4 $$corner $5" $@.$$corner.log || { tail -5 $@.$$corner.log; exit 1; }; \
    grep '^$4' $@.$$corner.log >> $@.tmp; \
done
mv $@.tmp $@
cat $@
endef

# Slack of the paths between clk and aclk at SS and FF on the final
# extraction, the phase error between the clock ports that the block absorbs
crossing-report: $(BUILD)/reports/crossing.rpt

$(BUILD)/reports/crossing.rpt: $(BUILD)/6_final.odb flow/scripts/report_crossing.tcl
	$(call corner_report,$(BUILD),flow/scripts/report_crossing.tcl,slow fast,CROSSING,4 of 4)

# Delay from aresetn to both AXI response valids through the synchronizer's
# asynchronous clear, at SS, TT and FF on the final extraction, which
# sign-off does not time (interface 8.1); eco/revision.mk gives the same
# report of each revision
reset-valid-report: $(BUILD)/reports/reset_valids.rpt

$(BUILD)/reports/reset_valids.rpt: $(BUILD)/6_final.odb flow/scripts/report_reset_valids.tcl
	$(call corner_report,$(BUILD),flow/scripts/report_reset_valids.tcl,slow typical fast,RESET_VALID,2 of 2)

# ---------------------------------------------------------------- decision loop
# Setup slack of every engine's decision loop at SS on the final extraction,
# against the reserve that the centre-weight change needs
loop-report: $(BUILD)/reports/decision_loop.rpt

$(BUILD)/reports/decision_loop.rpt: $(BUILD)/6_final.odb flow/scripts/report_loop.tcl
	mkdir -p $(dir $@)
	cd $(ROOT) && PROJECT_ROOT=$(ROOT) CHECK_ODB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final_slow.spef \
	    CHECK_MODE=func CHECK_CORNER=slow openroad -exit -no_splash -threads $(THREADS) \
	    flow/scripts/report_loop.tcl 2>&1 | grep '^LOOP' > $@.tmp
	mv $@.tmp $@
	cat $@
