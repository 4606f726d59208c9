# ==================================================================
# flow.mk
# Physical flow of the lane and the top on ORFS
# ==================================================================

FLOW_THREADS := 6
LANE_RUN     ?= main
TOP_RUN      ?= main
CI_RUN       := ci
PLATFORM_ID  := ihp-sg13g2

LANE_WORK    := $(BUILD)/flow/lane
TOP_WORK     := $(BUILD)/flow/top
LANE_RESULTS  = $(LANE_WORK)/results/$(PLATFORM_ID)/fulnek_lane/$(LANE_RUN)
TOP_RESULTS   = $(TOP_WORK)/results/$(PLATFORM_ID)/fulnek/$(TOP_RUN)
LANE_CI_DIR   = $(LANE_WORK)/results/$(PLATFORM_ID)/fulnek_lane/$(CI_RUN)

# The lane's final database is the ECO's variant of its run
LANE_FINAL_RUN     = $(LANE_RUN)-eco
LANE_FINAL_RESULTS = $(LANE_WORK)/results/$(PLATFORM_ID)/fulnek_lane/$(LANE_FINAL_RUN)
LANE_ECO_SPEF      = $(BUILD)/eco/lane-$(LANE_RUN)/parasitics

# ORFS stages are not safe under a parallel make
ORFS = $(MAKE) --no-print-directory -j 1 --file=$(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS)
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/lane/config.mk WORK_HOME=$(LANE_WORK) FLOW_VARIANT=$(LANE_RUN)
TOP_ORFS  = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_RUN) \
            LANE_RESULTS=$(LANE_FINAL_RESULTS)

SLOW_LIBERTY = $(FLOW_HOME)/platforms/$(PLATFORM_ID)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach m,512x32 512x64 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

# Pictures go into the build, and make records copies them into runs/,
# so that a run leaves its checkout clean until its views are written
PICTURE_DIR     = $(BUILD)/pictures
KLAYOUT_PICTURE = mkdir -p $(PICTURE_DIR) && klayout -zz -r flow/picture.py -rd width=1200
PICTURE_LEFS    = $(FLOW_HOME)/platforms/$(PLATFORM_ID)/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/$(PLATFORM_ID)/lef/sg13g2_stdcell.lef \
                  $(foreach m,512x32 512x64 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)

OPENROAD_PY = openroad -python -no_splash -exit -threads $(FLOW_THREADS)
OPENROAD_TCL = openroad -no_splash -no_init -exit -threads $(FLOW_THREADS)

# Databases that CI and sign-off's early run read
LANE_EARLY_DB     = $(LANE_CI_DIR)/3_3_place_gp.odb
TOP_EARLY_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

.PHONY: lane-synth lane-floorplan lane-place lane-abstract lane-picture
.PHONY: lane-cts lane-grt lane-route lane-eco lane-final lane-views lane-models
.PHONY: ci-lane-gpl lane-gpl check-floorplan check-floorplan-fault

# ------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------

## lane-synth          lane synthesis and its cell count against the plan
lane-synth:
	$(LANE_ORFS) synth
	$(PYTHON) flow/synth_size.py --level lane --liberty $(SLOW_LIBERTY) \
	    --stat $(LANE_WORK)/reports/$(PLATFORM_ID)/fulnek_lane/$(LANE_RUN)/synth_stat.txt

## lane-floorplan      lane outline, SRAMs, pins, scan flops and power grid
lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

## lane-place          lane placement, timing report and layout picture
lane-place: lane-floorplan
	$(LANE_ORFS) place
	$(MAKE) --no-print-directory lane-picture

## lane-picture        PNG of the placed lane in build/pictures
LANE_PICTURE_STAGE ?= 3_place
LANE_PICTURE       ?= $(PICTURE_DIR)/fulnek_lane_place.png
lane-picture:
	PICTURE_DB=$(LANE_RESULTS)/$(LANE_PICTURE_STAGE).odb PICTURE_DEF=$(LANE_RESULTS)/$(LANE_PICTURE_STAGE)_picture.def \
	    PICTURE_MARKS=$(LANE_RESULTS)/$(LANE_PICTURE_STAGE)_spares.txt $(OPENROAD_TCL) flow/picture.tcl
	$(KLAYOUT_PICTURE) -rd def_file=$(LANE_RESULTS)/$(LANE_PICTURE_STAGE)_picture.def \
	    -rd marks=$(LANE_RESULTS)/$(LANE_PICTURE_STAGE)_spares.txt \
	    -rd lefs="$(PICTURE_LEFS)" -rd png=$(LANE_PICTURE)

## lane-abstract       lane LEF and one timing view per corner from the placed lane
lane-abstract:
	$(MAKE) --no-print-directory lane-views LANE_VIEW_SOURCE=3_place

## lane-cts            lane clock tree and its repair
lane-cts: lane-place
	$(LANE_ORFS) cts

## lane-grt            lane global route with its repair
lane-grt: lane-cts
	$(LANE_ORFS) grt

## lane-route         lane detailed route, fill and GDS
lane-route: lane-grt
	$(LANE_ORFS) finish

## lane-eco            timing and design-rule ECO of the routed lane on sign-off's extraction
lane-eco: lane-route
	$(MAKE) --no-print-directory $(LANE_FINAL_RESULTS)/6_final.gds

# Redone when the routed database or the ECO script is newer
$(LANE_FINAL_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb flow/eco/routed_eco.tcl
	signoff run signoff/fulnek_lane.toml -D run=$(LANE_RUN) --only parasitics -j $(FLOW_THREADS) \
	    --out $(BUILD)/eco/lane-$(LANE_RUN)
	mkdir -p $(LANE_FINAL_RESULTS)
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc $(LANE_RESULTS)/scan_chains.txt $(LANE_FINAL_RESULTS)/
	$(LANE_ORFS) ECO_RESULTS=$(LANE_FINAL_RESULTS) RUN_SCRIPT=$(ROOT)/flow/eco/routed_eco.tcl \
	    ECO_SPEF="slow $(LANE_ECO_SPEF)/slow_1p08V_125C.spef fast $(LANE_ECO_SPEF)/fast_1p32V_m40C.spef" \
	    RUN_LOG_NAME_STEM=eco run
	$(LANE_ORFS) FLOW_VARIANT=$(LANE_FINAL_RUN) do-6_report do-gds
	cp $(LANE_FINAL_RESULTS)/6_1_fill.sdc $(LANE_FINAL_RESULTS)/6_final.sdc

## lane-final          lane to GDS through the ECO, with its views and picture
lane-final: lane-eco
	$(MAKE) --no-print-directory lane-views LANE_RUN=$(LANE_FINAL_RUN) LANE_VIEW_SOURCE=6_final
	$(MAKE) --no-print-directory lane-models
	$(MAKE) --no-print-directory lane-picture LANE_RUN=$(LANE_FINAL_RUN) LANE_PICTURE_STAGE=6_final \
	    LANE_PICTURE=$(PICTURE_DIR)/fulnek_lane.png

# One session a corner: with several corners loaded, the fast view
# gets the slow clock-to-output
LANE_VIEW_SOURCE ?= 6_final
lane-views:
	for corner in fast typ slow; do \
	    $(LANE_ORFS) FULNEK_VIEW_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=$$corner \
	        RUN_SCRIPT=$(ROOT)/flow/lane/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	$(PYTHON) flow/lane/lane_abstract.py --lef $(LANE_RESULTS)/fulnek_lane_closed.lef \
	    --out $(LANE_RESULTS)/fulnek_lane.lef

# The routed lane's timing models, which the top is built and signed off
# with, come from the hand-off views step (mk/views.mk): written from its
# extraction with the SDC's driving cells, each arc measured from its
# ports' own arrivals, and with the 5% derate in the setup and hold
# arcs. The flow session's own models counted the ports' driving cell
# into every arc and had no derate (454 ps on the rst_n setup arc).
lane-models:
	$(MAKE) --no-print-directory -j $(VIEWS_THREADS) $(foreach corner,slow typ fast,$(VIEWS_DIR)/fulnek_lane/fulnek_lane.$(corner).lib)
	for corner in slow typ fast; do \
	    cp $(VIEWS_DIR)/fulnek_lane/fulnek_lane.$$corner.lib $(LANE_FINAL_RESULTS)/fulnek_lane_$$corner.lib || exit 1; \
	done

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

## ci-lane-gpl         lane through global placement, then its constraint, macro and supply checks
ci-lane-gpl:
	$(MAKE) --no-print-directory LANE_RUN=$(CI_RUN) lane-gpl

lane-gpl: lane-synth
	$(LANE_ORFS) floorplan 3_3_place_gp
	$(LANE_ORFS) RUN_SCRIPT=$(ROOT)/flow/checks/check_gpl.tcl RUN_LOG_NAME_STEM=check_gpl run
	$(PYTHON) flow/checks/scan_log.py $(LANE_WORK)/logs/$(PLATFORM_ID)/fulnek_lane/$(LANE_RUN)/check_gpl.log

## check-floorplan     lane database from CI against the floorplan and scan targets
check-floorplan: ci-lane-gpl
	$(OPENROAD_PY) flow/checks/check_floorplan.py --level lane --stage gpl --odb $(LANE_EARLY_DB)

## check-floorplan-fault the floorplan check must miss a parent store turned to R0
check-floorplan-fault: ci-lane-gpl
	status=0; $(OPENROAD_PY) flow/checks/check_floorplan.py --level lane --stage gpl --odb $(LANE_EARLY_DB) \
	    --fault parent_orientation > $(LANE_WORK)/check_floorplan_fault.log 2>&1 || status=$$?; \
	cat $(LANE_WORK)/check_floorplan_fault.log; \
	test $$status -eq 2 && grep -q "FLOORPLAN FAIL parent store .* is R0, expected MX" $(LANE_WORK)/check_floorplan_fault.log
