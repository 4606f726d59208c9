# ==================================================================
# flow_eco.mk
# ECO 1 on the routed top, its checks and fault runs
# ==================================================================

ECO_RUN      = $(TOP_RUN)-eco1
ECO_FAULTS   = $(BUILD)/eco1-faults
ECO_PLAN     = eco/eco1/spares.txt

.PHONY: eco1-route eco1-final eco1-picture eco1-plan-check eco1-plan-check-fault eco1-fault

## eco1-route          ECO 1 in metal on the base top's spares: reconnected, routed again, reported and streamed
eco1-route: $(ECO_RESULTS)/6_final.gds

# Redone when the base top's routed database or the ECO script changes
$(ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb flow/eco/eco1.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	cp $(TOP_RESULTS)/scan_chains.txt $(ECO_RESULTS)/ 2>/dev/null || true
	$(TOP_ORFS) ECO_RESULTS=$(ECO_RESULTS) RUN_SCRIPT=$(ROOT)/flow/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1 run
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_RUN) $(TOP_GDS_SETTINGS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

## eco1-final          the ECO top with its picture
eco1-final: eco1-route
	$(MAKE) --no-print-directory eco1-picture

eco1-picture:
	$(MAKE) --no-print-directory top-picture-final TOP_RUN=$(ECO_RUN) TOP_PICTURE=$(PICTURE_DIR)/fulnek_eco1.png

# ------------------------------------------------------------------
# Own checks of the ECO
# ------------------------------------------------------------------

# The spares that the ECO used, as the ECO's record lists them, against
# the ones its script took on this build
## eco1-plan-check     the spares used by the ECO equal the committed plan, eco/eco1/spares.txt
eco1-plan-check: eco1-route
	@if diff -u $(ECO_PLAN) $(ECO_RESULTS)/eco1_spares.txt; then \
	    echo "ECO PLAN PASS: $$(grep -c '^spare_r' $(ECO_PLAN)) spares as planned"; \
	else echo "ECO PLAN FAIL: the spares used differ from $(ECO_PLAN)"; exit 1; fi

## eco1-plan-check-fault the plan check must fail on a plan with one spare moved to another group
eco1-plan-check-fault: eco1-route
	@mkdir -p $(ECO_FAULTS)
	@sed '3s/spare_r\([0-9]*\)_c\([0-9]*\)_/spare_r\1_c9\2_/' $(ECO_PLAN) > $(ECO_FAULTS)/spares.txt
	@status=0; $(MAKE) --no-print-directory eco1-plan-check ECO_PLAN=$(ECO_FAULTS)/spares.txt \
	    > $(ECO_FAULTS)/plan.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^ECO PLAN FAIL" $(ECO_FAULTS)/plan.log; \
	then echo "eco1-plan-check-fault: PASS, the changed plan was caught"; \
	else echo "eco1-plan-check-fault: FAIL, the changed plan was not caught"; exit 1; fi

# The script's own checks before routing (no cell added, removed or
# moved, no touched net over the fanout limit) must stop it
ECO_FAULT_RUNS := extra_cell moved_cell fanout

## eco1-fault          the ECO script must stop on an added cell, a moved cell and a net over the fanout limit
eco1-fault: $(TOP_RESULTS)/6_final.odb
	@for fault in $(ECO_FAULT_RUNS); do \
	    mkdir -p $(ECO_FAULTS)/$$fault; \
	    status=0; $(TOP_ORFS) ECO_RESULTS=$(ECO_FAULTS)/$$fault ECO_FAULT=$$fault \
	        RUN_SCRIPT=$(ROOT)/flow/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1_fault_$$fault run \
	        > $(ECO_FAULTS)/$$fault.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "ECO FAIL, [0-9]* misses" $(ECO_FAULTS)/$$fault.log \
	        && grep -m 1 "^ECO MISS" $(ECO_FAULTS)/$$fault.log | grep -q "$$(case $$fault in \
	            extra_cell) echo 'added';; moved_cell) echo 'moved';; fanout) echo 'loads';; esac)"; then \
	        echo "eco1-fault $$fault: PASS, $$(grep -m 1 '^ECO MISS' $(ECO_FAULTS)/$$fault.log)"; \
	    else echo "eco1-fault $$fault: FAIL, the script did not stop on it"; exit 1; fi; \
	done

# ------------------------------------------------------------------
# Patched paths before and after
# ------------------------------------------------------------------

ECO_PATHS = $(BUILD)/eco1-paths

# One flat session: $(1) base or eco1, $(2) corner
define ECO_PATHS_RUN
FLAT_CORNER=$(2) FLAT_MODE=func FLAT_SDC=constraints/fulnek.func.sdc FLAT_LIBERTY="$(LIBERTY_$(2))" \
FLAT_TOP_NETLIST=$(ECO_PATHS)/$(1)/views/fulnek.v FLAT_LANE_NETLIST=$(ECO_PATHS)/$(1)/views/fulnek_lane.v \
FLAT_TOP_SPEF=$(ECO_PATHS)/$(1)/views/fulnek.$(2).spef FLAT_LANE_SPEF=$(ECO_PATHS)/$(1)/views/fulnek_lane.$(2).spef \
FLAT_CLOCK_TREE=1 FLAT_REPORTS=$(ECO_PATHS)/$(1) \
$(STA_SIGNOFF) flow/eco/eco1_paths.tcl > $(ECO_PATHS)/$(1)/paths.$(2).log 2>&1 \
    || { tail -n 5 $(ECO_PATHS)/$(1)/paths.$(2).log; exit 1; }
grep '^ECO PATH' $(ECO_PATHS)/$(1)/paths.$(2).log | sed 's/^ECO PATH/ECO PATH $(1) $(2)/'

endef

.PHONY: eco1-paths
## eco1-paths          setup and hold into the registers and clock gate that ECO 1 changes, before and after
eco1-paths: eco1-route
	$(MAKE) --no-print-directory signoff-views SIGNOFF_OUT=$(ECO_PATHS)/base SIGNOFF_TOP_DIR=$(TOP_RESULTS)
	$(MAKE) --no-print-directory signoff-views SIGNOFF_OUT=$(ECO_PATHS)/eco1 SIGNOFF_TOP_DIR=$(ECO_RESULTS)
	$(foreach level,base eco1,$(foreach corner,slow fast,$(call ECO_PATHS_RUN,$(level),$(corner))))
