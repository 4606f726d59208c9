# ==================================================================
# signoff.mk
# Own sign-off checks and the whole sign-off run
# ==================================================================

SIGNOFF_WORK    := $(BUILD)/own-signoff
SIGNOFF_THREADS := 4

# Routed databases by default. SIGNOFF_STAGE=3_place runs the same checks
# on placed data with estimated parasitics, and the directories can point
# at another flow variant.
SIGNOFF_STAGE    ?= 6_final
SIGNOFF_LANE_DIR ?= $(LANE_FINAL_RESULTS)
SIGNOFF_TOP_DIR  ?= $(TOP_RESULTS)
SIGNOFF_LANE_ODB  = $(SIGNOFF_LANE_DIR)/$(SIGNOFF_STAGE).odb
SIGNOFF_TOP_ODB   = $(SIGNOFF_TOP_DIR)/$(SIGNOFF_STAGE).odb
SIGNOFF_OUT      ?= $(SIGNOFF_WORK)/$(SIGNOFF_STAGE)
SIGNOFF_TREE      = $(if $(filter 1_% 2_% 3_%,$(SIGNOFF_STAGE)),0,1)

OPENROAD_SIGNOFF    = openroad -no_splash -no_init -exit -threads 1
OPENROAD_SIGNOFF_PY = openroad -python -no_splash -exit -threads 1
STA_SIGNOFF         = sta -no_init -no_splash -exit -threads 1

# ------------------------------------------------------------------
# Limits of the specification
# ------------------------------------------------------------------

LIMIT_INSERTION_NS   := 5.1
LIMIT_SKEW_NS        := 0.7
LIMIT_UTILIZATION    := 53.0
LIMIT_CHANNEL_UM     := 30.0
LIMIT_IR_DROP_PCT    := 3.0

# ------------------------------------------------------------------
# Corners: Liberty, extraction and supply
# ------------------------------------------------------------------

SIGNOFF_CELL_LIB := $(FLOW_HOME)/platforms/$(PLATFORM_ID)/lib
SIGNOFF_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SIGNOFF_SRAMS    := 512x32 512x64 256x64

LIBERTY_slow = $(SIGNOFF_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach m,$(SIGNOFF_SRAMS),$(SIGNOFF_SRAM_LIB)/RM_IHPSG13_1P_$(m)_c2_bm_bist_slow_1p08V_125C.lib)
LIBERTY_fast = $(SIGNOFF_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $(foreach m,$(SIGNOFF_SRAMS),$(SIGNOFF_SRAM_LIB)/RM_IHPSG13_1P_$(m)_c2_bm_bist_fast_1p32V_m55C.lib)
LIBERTY_typ  = $(SIGNOFF_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach m,$(SIGNOFF_SRAMS),$(SIGNOFF_SRAM_LIB)/RM_IHPSG13_1P_$(m)_c2_bm_bist_typ_1p20V_25C.lib)

# Extraction uses the nominal rules that the technology set-up reads,
# scaled to the corner as the set-up's layer RC is
SIGNOFF_RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SIGNOFF_TECH_LEF := $(FLOW_HOME)/platforms/$(PLATFORM_ID)/lef/sg13g2_tech.lef

SUPPLY_slow := 1.08
SUPPLY_fast := 1.32
SUPPLY_typ  := 1.20

# ------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------

# Netlists are written from the databases. The flow's 6_final.v leaves
# out the antenna diodes, through whose pins the extracted nets run, so
# a flat session on it loses the loads behind every diode.
SIGNOFF_LANE_NETLIST = $(SIGNOFF_OUT)/views/fulnek_lane.v
SIGNOFF_TOP_NETLIST  = $(SIGNOFF_OUT)/views/fulnek.v
SIGNOFF_METHOD       = $(if $(filter 5_% 6_%,$(SIGNOFF_STAGE)),extract,estimate)
SIGNOFF_CORNERS     := slow fast typ
SIGNOFF_VIEWS        = $(SIGNOFF_LANE_NETLIST) $(SIGNOFF_TOP_NETLIST) \
                       $(foreach level,fulnek_lane fulnek,$(foreach corner,$(SIGNOFF_CORNERS),$(SIGNOFF_OUT)/views/$(level).$(corner).spef))

# One view of the target: $(1) netlist, extract or estimate, $(2) database, $(3) corner
define SIGNOFF_VIEW
@mkdir -p $(@D)
@echo "view $(notdir $@) from $(2)"
@SIGNOFF_VIEW=$(1) SIGNOFF_ODB=$(2) SIGNOFF_VIEW_FILE=$@ SIGNOFF_CORNER=$(3) SIGNOFF_LIBERTY="$(LIBERTY_$(3))" \
    SIGNOFF_RC_RULES=$(SIGNOFF_RC_RULES) SIGNOFF_TECH_LEF=$(SIGNOFF_TECH_LEF) \
    SIGNOFF_RC_LAYERS=$(ROOT)/flow/techsetup/rc_layers.tcl \
    $(OPENROAD_SIGNOFF) flow/signoff/views.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
endef

# The views are made again when the databases are taken from elsewhere,
# since an older database elsewhere would leave them looking current
SIGNOFF_SOURCE = $(SIGNOFF_OUT)/views/source.txt

$(SIGNOFF_SOURCE): signoff-source-check
	@mkdir -p $(@D)
	@echo "$(abspath $(SIGNOFF_LANE_ODB)) $(abspath $(SIGNOFF_TOP_ODB))" | cmp -s - $@ \
	    || echo "$(abspath $(SIGNOFF_LANE_ODB)) $(abspath $(SIGNOFF_TOP_ODB))" > $@

$(SIGNOFF_OUT)/views/fulnek_lane.v: $(SIGNOFF_LANE_ODB) $(SIGNOFF_SOURCE)
	$(call SIGNOFF_VIEW,netlist,$<,)

$(SIGNOFF_OUT)/views/fulnek.v: $(SIGNOFF_TOP_ODB) $(SIGNOFF_SOURCE)
	$(call SIGNOFF_VIEW,netlist,$<,)

$(SIGNOFF_OUT)/views/fulnek_lane.%.spef: $(SIGNOFF_LANE_ODB) $(SIGNOFF_SOURCE)
	$(call SIGNOFF_VIEW,$(SIGNOFF_METHOD),$<,$*)

$(SIGNOFF_OUT)/views/fulnek.%.spef: $(SIGNOFF_TOP_ODB) $(SIGNOFF_SOURCE)
	$(call SIGNOFF_VIEW,$(SIGNOFF_METHOD),$<,$*)

.PHONY: signoff-views signoff-source-check
signoff-source-check:

## signoff-views       netlists and parasitics of both levels at every corner
signoff-views: $(SIGNOFF_VIEWS)

# ------------------------------------------------------------------
# Flat timing, clock insertion delay and skew
# ------------------------------------------------------------------

FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

# One flat session: $(1) script, $(2) mode, $(3) corner, $(4) log, $(5) fault
define FLAT_RUN
set -o pipefail; mkdir -p $(dir $(4)); \
FLAT_CORNER=$(3) FLAT_MODE=$(2) FLAT_SDC=constraints/fulnek.$(2).sdc FLAT_LIBERTY="$(LIBERTY_$(3))" \
FLAT_TOP_NETLIST=$(SIGNOFF_TOP_NETLIST) FLAT_LANE_NETLIST=$(SIGNOFF_LANE_NETLIST) \
FLAT_TOP_SPEF=$(SIGNOFF_OUT)/views/fulnek.$(3).spef FLAT_LANE_SPEF=$(SIGNOFF_OUT)/views/fulnek_lane.$(3).spef \
FLAT_CLOCK_TREE=$(SIGNOFF_TREE) FLAT_REPORTS=$(dir $(4)) FLAT_FAULT=$(5) \
FLAT_INSERTION_LIMIT=$(LIMIT_INSERTION_NS) FLAT_SPREAD_LIMIT=$(LIMIT_SKEW_NS) \
$(STA_SIGNOFF) flow/signoff/$(1).tcl > $(4) 2>&1; \
status=$$?; grep -E '^(FLAT|CLOCK|Fault|Error|  )' $(4); exit $$status
endef

# A fault run must end with exit status 2 (a miss), the first line of a
# kind naming the fault, and a verdict line: $(1) log, $(2) line kind,
# $(3) text of the fault, $(4) verdict
define FAULT_JUDGE
[ $$status -eq 2 ] && grep -m 1 -E -e '$(2)' $(1) | grep -q -E -e '$(3)' && grep -q -E -e '$(4)' $(1)
endef

.PHONY: flat-timing flat-timing-fault flat-clock flat-clock-fault flat-clock-corners

## flat-timing         setup and hold of the linked levels, both modes, slow and fast
flat-timing:
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_THREADS) --output-sync=target \
	    $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing-%: $(SIGNOFF_VIEWS)
	@$(call FLAT_RUN,flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(SIGNOFF_OUT)/flat/$*.log,)

## flat-timing-fault   flat timing must name a path with a late wire inside u_lane3 and miss
flat-timing-fault: $(SIGNOFF_VIEWS)
	@status=0; ( $(call FLAT_RUN,flat_timing,func,slow,$(SIGNOFF_OUT)/faults/flat/func-slow.log,late_wire) ) \
	    || status=$$?; \
	if $(call FAULT_JUDGE,$(SIGNOFF_OUT)/faults/flat/func-slow.log,^  setup ,-> u_lane3/,^FLAT func +slow .* MISS$$); \
	then echo "flat-timing-fault: PASS, the late wire in u_lane3 was caught"; \
	else echo "flat-timing-fault: FAIL, the late wire was not caught as a miss"; exit 1; fi

## flat-clock          clock insertion delay and skew at every flop and SRAM, slow corner
flat-clock: $(SIGNOFF_VIEWS)
	@$(call FLAT_RUN,flat_clock,func,slow,$(SIGNOFF_OUT)/clock/func-slow.log,)

## flat-clock-corners  clock insertion delay and skew at the typical and fast corners too
flat-clock-corners: $(SIGNOFF_VIEWS)
	@$(call FLAT_RUN,flat_clock,func,typ,$(SIGNOFF_OUT)/clock/func-typ.log,)
	@$(call FLAT_RUN,flat_clock,func,fast,$(SIGNOFF_OUT)/clock/func-fast.log,)

## flat-clock-fault    the clock check must name a lane register clocked 20 ns late and miss
flat-clock-fault: $(SIGNOFF_VIEWS)
	@status=0; ( $(call FLAT_RUN,flat_clock,func,slow,$(SIGNOFF_OUT)/faults/clock/func-slow.log,late_sink) ) \
	    || status=$$?; \
	if $(call FAULT_JUDGE,$(SIGNOFF_OUT)/faults/clock/func-slow.log,^  clk +latest ,u_lane2/,^CLOCK clk .* MISS$$); \
	then echo "flat-clock-fault: PASS, the late clock in u_lane2 was caught"; \
	else echo "flat-clock-fault: FAIL, the late clock was not caught as a miss"; exit 1; fi

# ------------------------------------------------------------------
# Floorplan figures on the routed databases
# ------------------------------------------------------------------

FLOORPLAN_ROUTED = $(OPENROAD_SIGNOFF_PY) flow/signoff/floorplan_routed.py \
	--lane-odb $(SIGNOFF_LANE_ODB) --top-odb $(SIGNOFF_TOP_ODB) \
	--utilization-limit $(LIMIT_UTILIZATION) --channel-limit $(LIMIT_CHANNEL_UM)

.PHONY: floorplan-routed floorplan-routed-fault

## floorplan-routed    lane utilization, channels and the 2:1 outline
floorplan-routed: $(SIGNOFF_LANE_ODB) $(SIGNOFF_TOP_ODB)
	@mkdir -p $(SIGNOFF_OUT)/floorplan
	@set -o pipefail; $(FLOORPLAN_ROUTED) 2>&1 | tee $(SIGNOFF_OUT)/floorplan/floorplan.log

## floorplan-routed-fault the floorplan check must miss a lane moved 20 um east
floorplan-routed-fault: $(SIGNOFF_LANE_ODB) $(SIGNOFF_TOP_ODB)
	@mkdir -p $(SIGNOFF_OUT)/faults/floorplan
	@log=$(SIGNOFF_OUT)/faults/floorplan/floorplan.log; status=0; \
	$(FLOORPLAN_ROUTED) --fault wide_channel > $$log 2>&1 || status=$$?; \
	cat $$log; \
	if $(call FAULT_JUDGE,$$log,^ROUTED lane_channels ,MISS$$,^ROUTED [0-9]+ misses); \
	then echo "floorplan-routed-fault: PASS, the wide channel was caught"; \
	else echo "floorplan-routed-fault: FAIL, the wide channel was not caught as a miss"; exit 1; fi

# ------------------------------------------------------------------
# IR drop across the hierarchy
# ------------------------------------------------------------------

# The per-level checks of the sign-off command run at its typical
# corner, so their sum is taken there too
IR_CORNER := typ

# The workload's activity as SAIF, under the bench's scope of the top
IR_ACTIVITY := $(SIGNOFF_OUT)/activity/workload.saif
IR_SCOPE    := fulnek_tb/dut
IR_LANES    := u_lane0 u_lane1 u_lane2 u_lane3

# One level's session: $(1) level, $(2) log, $(3) result folder, $(4) fault
define IR_RUN
set -o pipefail; mkdir -p $(3); \
IR_LEVEL=$(1) IR_CORNER=$(IR_CORNER) IR_SUPPLY=$(SUPPLY_$(IR_CORNER)) IR_LIBERTY="$(LIBERTY_$(IR_CORNER))" \
IR_ODB=$(if $(filter lane,$(1)),$(SIGNOFF_LANE_ODB),$(SIGNOFF_TOP_ODB)) \
IR_SPEF=$(SIGNOFF_OUT)/views/$(if $(filter lane,$(1)),fulnek_lane,fulnek).$(IR_CORNER).spef \
IR_SDC=constraints/$(if $(filter lane,$(1)),fulnek_lane,fulnek).func.sdc \
IR_SAIF=$(IR_ACTIVITY) IR_SCOPE=$(IR_SCOPE) IR_LANES="$(IR_LANES)" \
IR_CLOCK_TREE=$(SIGNOFF_TREE) IR_OUT=$(3) IR_LIMIT=$(LIMIT_IR_DROP_PCT) IR_FAULT=$(4) \
$(OPENROAD_SIGNOFF) flow/signoff/ir_drop.tcl > $(2) 2>&1; \
status=$$?; grep -E '^(IR|Fault|\[ERROR)' $(2); exit $$status
endef

IR_VIEWS = $(SIGNOFF_OUT)/views/fulnek_lane.$(IR_CORNER).spef $(SIGNOFF_OUT)/views/fulnek.$(IR_CORNER).spef $(IR_ACTIVITY)

.PHONY: ir-hierarchy ir-hierarchy-fault

## ir-hierarchy        drop at each lane's pins plus the lane's own, per rail, at the workload's activity, against 3%
ir-hierarchy: $(IR_VIEWS)
	@$(call IR_RUN,lane,$(SIGNOFF_OUT)/ir/lane.log,$(SIGNOFF_OUT)/ir,)
	@$(call IR_RUN,top,$(SIGNOFF_OUT)/ir/top.log,$(SIGNOFF_OUT)/ir,)

## ir-hierarchy-fault  the drop must miss with lanes at 1000 times their power, and the activity under a wrong scope
ir-hierarchy-fault: $(IR_VIEWS)
	@log=$(SIGNOFF_OUT)/faults/ir-scope/lane.log; status=0; \
	( $(call IR_RUN,lane,$$log,$(SIGNOFF_OUT)/faults/ir-scope,top_scope) ) || status=$$?; \
	if $(call FAULT_JUDGE,$$log,^Fault: ,top scope,^IR annotation +u_lane0 .* MISS$$); \
	then echo "ir-hierarchy-fault: PASS, the lane activity read under the top scope was caught"; \
	else echo "ir-hierarchy-fault: FAIL, the lane activity read under the top scope was not caught as a miss"; exit 1; fi
	@$(call IR_RUN,lane,$(SIGNOFF_OUT)/faults/ir/lane.log,$(SIGNOFF_OUT)/faults/ir,)
	@log=$(SIGNOFF_OUT)/faults/ir/top.log; status=0; \
	( $(call IR_RUN,top,$$log,$(SIGNOFF_OUT)/faults/ir,heavy_lanes) ) || status=$$?; \
	if $(call FAULT_JUDGE,$$log,^Fault: ,every lane,^IR (VDD|VSS) +u_lane.* MISS$$); \
	then echo "ir-hierarchy-fault: PASS, the heavy lanes were caught"; \
	else echo "ir-hierarchy-fault: FAIL, the heavy lanes were not caught as a miss"; exit 1; fi

# ------------------------------------------------------------------
# Sign-off command, one level a run
# ------------------------------------------------------------------

.PHONY: signoff-lane signoff-top

# Only SIGNOFF PASS is signed off, so OPEN, which exits 0, fails here.
# A recording run's runs/signoff.csv is kept in the build and the
# committed file is restored, so that the views of the same run are
# written from a clean checkout. make records puts the figures back.
define SIGNOFF_COMMAND
@mkdir -p $(SIGNOFF_WORK) $(SIGNOFF_RECORDS)
@set -o pipefail; signoff run signoff/$(1).toml $(2) $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) 2>&1 | tee $(SIGNOFF_WORK)/$(1).log
@if [ -n "$(SIGNOFF_RECORD)" ]; then \
    cp runs/signoff.csv $(SIGNOFF_RECORDS)/$(1).csv && git checkout -- runs/signoff.csv; fi
@tail -n 1 $(SIGNOFF_WORK)/$(1).log | grep -q '^SIGNOFF PASS'
endef

# SIGNOFF_RECORD=--record records the run's main figures, after a change
# that moves them, for the record check of every later run to compare
# against
SIGNOFF_RECORD ?=
SIGNOFF_RECORDS = $(SIGNOFF_WORK)/records

# The configurations' variables follow the flow variants of this make
SIGNOFF_LANE_VARS = -D run=$(LANE_FINAL_RUN)
SIGNOFF_TOP_VARS  = -D top=$(TOP_RUN) -D lane=$(patsubst $(ROOT)/%,%,$(LANE_FINAL_RESULTS))

## signoff-lane        the sign-off command on the lane, every check
signoff-lane:
	$(call SIGNOFF_COMMAND,fulnek_lane,$(SIGNOFF_LANE_VARS))

## signoff-top         the sign-off command on the top, every check
signoff-top:
	$(call SIGNOFF_COMMAND,fulnek,$(SIGNOFF_TOP_VARS))

# ------------------------------------------------------------------
# Whole run and summary
# ------------------------------------------------------------------

space := $(subst ,, )

# The whole run goes in four phases. The steps of a phase run side by
# side, and a step written as a+b runs a, then b. The top's build and the
# lane's sign-off need only the lane. The views are written right after the
# top's build, before any record enters the checkout. The RC agreement and
# the own checks need both levels and run beside the top's sign-off, and
# the records are copied into runs/ last. The antenna deck on the lane's
# GDS runs beside the top's build, and on the top's GDS beside its
# sign-off.
SIGNOFF_OWN_STEPS   := flat-timing flat-clock floorplan-routed ir-hierarchy scan-sim xcheck sim-top-long \
                       sim-top-internal stage-margins formal-mutants
SIGNOFF_FAULT_STEPS := flat-timing-fault flat-clock-fault floorplan-routed-fault ir-hierarchy-fault \
                       scan-sim-fault xcheck-fault sim-top-internal-fault sim-top-awready-fault stage-margins-fault
SIGNOFF_PHASE_1     := lane-final
SIGNOFF_PHASE_2     := top-final+views+views-accuracy+views-accuracy-fault signoff-lane antenna-gds-lane
SIGNOFF_PHASE_3     := signoff-top rc-agreement+rc-agreement-fault+rc-agreement-fault-resistance+long-nets+long-nets-fault \
                       $(subst $(space),+,$(strip $(SIGNOFF_OWN_STEPS) $(SIGNOFF_FAULT_STEPS))) \
                       antenna-gds-top+antenna-gds-fault
SIGNOFF_PHASE_4     := records

# One step: $$step, with its log, wall time and result line in the summary
define SIGNOFF_STEP
log=$(SIGNOFF_WORK)/steps/$$step.log; start=$$(date +%s); \
if $(MAKE) --no-print-directory $$step SIGNOFF_STAGE=$(SIGNOFF_STAGE) SCAN_STAGE=$(SIGNOFF_STAGE) \
    > $$log 2>&1; then result=PASS; else result=FAIL; fi; \
printf '%-4s %6d s  %-24s %s\n' $$result $$(( $$(date +%s) - start )) $$step $$log \
    > $(SIGNOFF_WORK)/steps/$$step.result
endef

# Run every phase of $(1) even after a failure, then a summary of the
# steps $(3) with their figure lines that fails if any step failed
define SIGNOFF_SUMMARY
@rm -rf $(SIGNOFF_WORK)/steps; mkdir -p $(SIGNOFF_WORK)/steps
@summary=$(SIGNOFF_WORK)/steps/$(2).txt; : > $$summary; \
for phase in $(1); do \
    echo "$$(date -u +%H:%M:%S) phase: $$phase" | tr '+' ' ' | tee -a $$summary; \
    for chain in $$phase; do \
        ( for step in $$(echo $$chain | tr '+' ' '); do $(SIGNOFF_STEP); done ) & \
    done; \
    wait; \
done; \
failed=""; \
for step in $(3); do \
    result=$(SIGNOFF_WORK)/steps/$$step.result; log=$(SIGNOFF_WORK)/steps/$$step.log; \
    if [ -f $$result ]; then cat $$result | tee -a $$summary; else echo "FAIL      - s  $$step no result" | tee -a $$summary; fi; \
    grep -q '^PASS' $$result 2>/dev/null || failed="$$failed $$step"; \
    grep -E '^(SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)|FLAT |CLOCK |ROUTED |IR |RC |LONG NET |MARGIN |ANTENNA |VIEWS? |chain |[a-z-]+( [a-z]+)?: (PASS|FAIL|[0-9]+ passed))' $$log 2>/dev/null \
        | sed 's/^/      /' >> $$summary; \
done; \
echo; cat $$summary; echo; \
if [ -n "$$failed" ]; then echo "$(2): FAIL,$$failed"; exit 1; fi; \
echo "$(2): PASS, every step passed"
endef

.PHONY: signoff signoff-own

## signoff             rebuild both levels to GDS, run the sign-off command and every own check
signoff:
	$(call SIGNOFF_SUMMARY,"$(SIGNOFF_PHASE_1)" "$(SIGNOFF_PHASE_2)" "$(SIGNOFF_PHASE_3)" "$(SIGNOFF_PHASE_4)",signoff,$(subst +, ,$(SIGNOFF_PHASE_1) $(SIGNOFF_PHASE_2) $(SIGNOFF_PHASE_3) $(SIGNOFF_PHASE_4)))

## signoff-own         every own check and its fault run on the existing databases
signoff-own:
	$(call SIGNOFF_SUMMARY,"$(subst $(space),+,$(strip $(SIGNOFF_OWN_STEPS) $(SIGNOFF_FAULT_STEPS))) antenna-gds-lane+antenna-gds-top+antenna-gds-fault",signoff-own,$(SIGNOFF_OWN_STEPS) $(SIGNOFF_FAULT_STEPS) antenna-gds-lane antenna-gds-top antenna-gds-fault)

# ------------------------------------------------------------------
# Records into runs/
# ------------------------------------------------------------------

.PHONY: records

## records             copy the run's pictures and recorded sign-off figures into runs/
records:
	@ls $(PICTURE_DIR)/*.png > /dev/null 2>&1 || { echo "records: FAIL, no picture in $(PICTURE_DIR)"; exit 1; }
	cp $(PICTURE_DIR)/*.png runs/
	@lane=$(SIGNOFF_RECORDS)/fulnek_lane.csv; top=$(SIGNOFF_RECORDS)/fulnek.csv; \
	if [ ! -f $$lane ] && [ ! -f $$top ]; then echo "records: no recorded figures, runs/signoff.csv kept"; exit 0; fi; \
	[ -f $$lane ] || lane=runs/signoff.csv; [ -f $$top ] || top=runs/signoff.csv; \
	{ head -n 1 runs/signoff.csv; grep '^fulnek,' $$top; grep '^fulnek_lane,' $$lane; } > $(SIGNOFF_RECORDS)/signoff.csv \
	    && mv $(SIGNOFF_RECORDS)/signoff.csv runs/signoff.csv \
	    && echo "records: PASS, runs/signoff.csv from $$top and $$lane"
