# ==================================================================
# flow_top.mk
# Physical flow of the top on ORFS
# ==================================================================

.PHONY: top-synth top-floorplan top-place top-picture check-floorplan-top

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

## top-picture         PNG of the placed top in runs/
top-picture:
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_DEF=$(TOP_RESULTS)/3_place_picture.def \
	    $(OPENROAD_TCL) flow/picture.tcl
	$(KLAYOUT_PICTURE) -rd def_file=$(TOP_RESULTS)/3_place_picture.def \
	    -rd lefs="$(PICTURE_LEFS) $(LANE_RESULTS)/fulnek_lane.lef" -rd png=runs/fulnek_place.png

## check-floorplan-top placed top against the floorplan and scan targets
check-floorplan-top:
	$(OPENROAD_PY) flow/checks/check_floorplan.py --level top --odb $(TOP_RESULTS)/3_place.odb
