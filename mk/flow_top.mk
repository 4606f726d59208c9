# ==================================================================
# flow_top.mk
# Physical flow of the top on ORFS
# ==================================================================

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-drc
.PHONY: top-picture top-picture-final check-floorplan-top

# Until the lane is routed it has no GDS, and the top's GDS then holds
# empty lane cells. The platform's own list of empty cells is kept, with
# its \d spelt [0-9], since the backslash is lost on the way to ORFS.
LANE_GDS          = $(wildcard $(LANE_FINAL_RESULTS)/6_final.gds)
PLATFORM_EMPTY    := $(subst \d,[0-9],$(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(FLOW_HOME)/platforms/$(PLATFORM_ID)/config.mk))
TOP_GDS_SETTINGS  = $(if $(LANE_GDS),,GDS_ALLOW_EMPTY='$(PLATFORM_EMPTY)|fulnek_lane')

## top-synth           top synthesis with the lane as a black box
top-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	$(PYTHON) flow/synth_size.py --level top --liberty $(SLOW_LIBERTY) \
	    --stat $(TOP_WORK)/reports/$(PLATFORM_ID)/fulnek/$(TOP_RUN)/synth_stat.txt

## top-floorplan       die, lane row, top strip, pins, scan flops and power grid
top-floorplan: top-synth
	$(TOP_ORFS) floorplan

## top-place           top placement, timing report and layout picture
top-place: top-floorplan
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory top-picture

## top-cts             clock trunk, H-tree, tap trees and balance to the lanes
top-cts: top-place
	$(TOP_ORFS) cts

## top-route           lane edge diodes, global and detailed routing
top-route: top-cts
	$(TOP_ORFS) route

## top-final           top from synthesis to 6_final.gds and its reports
top-final: top-route
	@test -n "$(LANE_GDS)" || echo "NOTE: no lane GDS in $(LANE_FINAL_RESULTS); the top GDS has empty lane cells"
	$(TOP_ORFS) $(TOP_GDS_SETTINGS) finish
	$(MAKE) --no-print-directory top-picture-final

## top-drc             the platform's DRC deck on the top GDS
top-drc:
	$(TOP_ORFS) $(TOP_GDS_SETTINGS) drc

## top-picture         PNG of the placed top in build/pictures
top-picture:
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_DEF=$(TOP_RESULTS)/3_place_picture.def \
	    PICTURE_MARKS=$(TOP_RESULTS)/3_place_spares.txt $(OPENROAD_TCL) flow/picture.tcl
	$(KLAYOUT_PICTURE) -rd def_file=$(TOP_RESULTS)/3_place_picture.def -rd marks=$(TOP_RESULTS)/3_place_spares.txt \
	    -rd lefs="$(PICTURE_LEFS) $(LANE_FINAL_RESULTS)/fulnek_lane.lef" -rd png=$(PICTURE_DIR)/fulnek_place.png

## top-picture-final   PNG of the routed top in build/pictures
top-picture-final:
	PICTURE_DB=$(TOP_RESULTS)/6_final.odb PICTURE_DEF=$(TOP_RESULTS)/6_final_picture.def \
	    PICTURE_MARKS=$(TOP_RESULTS)/6_final_spares.txt $(OPENROAD_TCL) flow/picture.tcl
	$(KLAYOUT_PICTURE) -rd def_file=$(TOP_RESULTS)/6_final_picture.def -rd marks=$(TOP_RESULTS)/6_final_spares.txt \
	    -rd lefs="$(PICTURE_LEFS) $(LANE_FINAL_RESULTS)/fulnek_lane.lef" -rd png=$(PICTURE_DIR)/fulnek_final.png

## check-floorplan-top placed top against the floorplan and scan targets
check-floorplan-top:
	$(OPENROAD_PY) flow/checks/check_floorplan.py --level top --odb $(TOP_RESULTS)/3_place.odb
