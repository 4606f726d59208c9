# ==================================================================
# views.mk
# Hand-off views of the top and the lane
# ==================================================================

VIEWS_DIR     ?= $(BUILD)/views
VIEWS_THREADS := 3
VIEW_LEVELS   := fulnek fulnek_lane
VIEW_CORNERS  := slow typ fast
VIEW_MODES    := func shift

VIEW_RESULTS_fulnek      = $(TOP_RESULTS)
VIEW_RESULTS_fulnek_lane = $(LANE_FINAL_RESULTS)
VIEW_RUN_fulnek          = $(TOP_RUN)
VIEW_RUN_fulnek_lane     = $(LANE_FINAL_RUN)
VIEW_MACROS_fulnek       = --macro fulnek_lane --macro 'RM_IHPSG13_1P_*_bist'
VIEW_MACROS_fulnek_lane  = --macro 'RM_IHPSG13_1P_*_bist'
VIEW_SUPPLY_LAYER_fulnek = TopMetal2

OPENROAD_VIEW = openroad -no_splash -no_init -exit -threads 1
STA_VIEW      = sta -no_init -no_splash -exit -threads 1

VIEW_FILES = $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEWS_DIR)/$(level)/$(level), \
               .gds .lef .v .pg.v $(foreach corner,$(VIEW_CORNERS),.$(corner).lib .$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),.$(mode).sdc)))

# A step's log is kept beside its view, and its tail shown on a failure
define VIEW_LOGGED
$(1) > $(2) 2>&1 || { tail -n 20 $(2); echo "view step failed, see $(2)"; exit 1; }
endef

# ------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------

# $(1) level
define VIEW_RULES
# The views depend on a stamp of the final database and GDS, not on the
# files themselves: the lane's 6_final.gds is a target of the lane ECO,
# which a views run must never start again
$(VIEWS_DIR)/$(1)/source.txt: view-source-check
	@mkdir -p $$(@D)
	@for file in 6_final.odb 6_final.gds; do \
	    test -r $(VIEW_RESULTS_$(1))/$$$$file || { echo "missing $(VIEW_RESULTS_$(1))/$$$$file"; exit 1; }; \
	done
	@stat -c '%n %s %Y' $(abspath $(VIEW_RESULTS_$(1)))/6_final.odb $(abspath $(VIEW_RESULTS_$(1)))/6_final.gds \
	    | cmp -s - $$@ || stat -c '%n %s %Y' $(abspath $(VIEW_RESULTS_$(1)))/6_final.odb \
	    $(abspath $(VIEW_RESULTS_$(1)))/6_final.gds > $$@

# The flow's 6_final.gds already holds the lanes and SRAMs. The check
# stops on a macro cell that the stream-out left empty.
$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_DIR)/$(1)/source.txt
	$(call VIEW_LOGGED,$(PYTHON_EXE) flow/views/check_gds.py --gds $(VIEW_RESULTS_$(1))/6_final.gds --top $(1) $(VIEW_MACROS_$(1)),$$@.log)
	cp $(VIEW_RESULTS_$(1))/6_final.gds $$@

$(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1).pg.v $(VIEWS_DIR)/$(1)/$(1)_closed.lef &: $(VIEWS_DIR)/$(1)/source.txt
	$(call VIEW_LOGGED,VIEW_ODB=$(VIEW_RESULTS_$(1))/6_final.odb VIEW_OUT=$$(@D) $(OPENROAD_VIEW) flow/views/physical.tcl,$$(@D)/physical.log)

# The abstract is opened at its signal pins as the lane's is. The top's
# supply pins are then kept on TopMetal2, where the chip joins it; the
# lane's stay as the top was built with them.
$(VIEWS_DIR)/$(1)/$(1).lef: $(VIEWS_DIR)/$(1)/$(1)_closed.lef
	$(PYTHON) flow/lane/lane_abstract.py --macro $(1) --lef $$< --out $$@.open
	$(if $(VIEW_SUPPLY_LAYER_$(1)),$(PYTHON) flow/views/supply_pins.py --macro $(1) --layer $(VIEW_SUPPLY_LAYER_$(1)) \
	    --lef $$@.open --out $$@ && rm $$@.open,mv $$@.open $$@)

$(VIEWS_DIR)/$(1)/$(1).%.spef: $(VIEWS_DIR)/$(1)/source.txt
	$(call VIEW_LOGGED,SIGNOFF_VIEW=extract SIGNOFF_ODB=$(VIEW_RESULTS_$(1))/6_final.odb SIGNOFF_VIEW_FILE=$$@ SIGNOFF_CORNER=$$* \
	    SIGNOFF_LIBERTY="$$(LIBERTY_$$*)" SIGNOFF_RC_RULES=$(SIGNOFF_RC_RULES) SIGNOFF_TECH_LEF=$(SIGNOFF_TECH_LEF) \
	    SIGNOFF_RC_LAYERS=$(ROOT)/flow/techsetup/rc_layers.tcl $(OPENROAD_VIEW) flow/signoff/views.tcl,$$@.log)

# The timing model is written from the functional SDC with its driving
# cells, so that each port's net inside is driven as in the netlist
# session. write_timing_model counts the clock port's driving cell into
# every arc, so timing_model.tcl measures every arc again from the
# ports' own arrivals.
$(VIEWS_DIR)/$(1)/$(1).%.lib: constraints/$(1).func.sdc $(VIEWS_DIR)/$(1)/$(1).v \
    $(VIEWS_DIR)/$(1)/$(1).%.spef \
    $(if $(filter fulnek,$(1)),$(VIEWS_DIR)/fulnek_lane/fulnek_lane.v $(VIEWS_DIR)/fulnek_lane/fulnek_lane.%.spef)
	$(call VIEW_LOGGED,VIEW_LEVEL=$(1) VIEW_CORNER=$$* VIEW_LIBERTY="$$(LIBERTY_$$*)" VIEW_SDC=$$< \
	    VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1).$$*.spef \
	    VIEW_LANE_NETLIST=$(VIEWS_DIR)/fulnek_lane/fulnek_lane.v VIEW_LANE_SPEF=$(VIEWS_DIR)/fulnek_lane/fulnek_lane.$$*.spef \
	    VIEW_FILE=$$@ $(STA_VIEW) flow/views/timing_model.tcl,$$@.log)

# The SDC of a mode as signed off, written from the routed slow-corner
# session, so that each port budget names its reference register
$(VIEWS_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1).slow.spef \
    $(if $(filter fulnek,$(1)),$(VIEWS_DIR)/fulnek_lane/fulnek_lane.v $(VIEWS_DIR)/fulnek_lane/fulnek_lane.slow.spef)
	$(call VIEW_LOGGED,VIEW_LEVEL=$(1) VIEW_CORNER=slow VIEW_LIBERTY="$(LIBERTY_slow)" VIEW_SDC=$$< \
	    VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1).slow.spef \
	    VIEW_LANE_NETLIST=$(VIEWS_DIR)/fulnek_lane/fulnek_lane.v VIEW_LANE_SPEF=$(VIEWS_DIR)/fulnek_lane/fulnek_lane.slow.spef \
	    VIEW_FILE=$$@ $(STA_VIEW) flow/views/write_sdc.tcl,$$@.log)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call VIEW_RULES,$(level))))

.PHONY: views view-files view-source-check
view-source-check:

# ------------------------------------------------------------------
# All views and their manifest
# ------------------------------------------------------------------

## views               GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, with a manifest
views:
	$(MAKE) --no-print-directory -j $(VIEWS_THREADS) view-files
	$(PYTHON) flow/views/manifest.py --views $(VIEWS_DIR) --out $(VIEWS_DIR)/manifest.txt \
	    $(foreach level,$(VIEW_LEVELS),--run $(level)=$(VIEW_RUN_$(level)):$(abspath $(VIEW_RESULTS_$(level)))) \
	    $(VIEW_FILES)

view-files: $(VIEW_FILES)

# ------------------------------------------------------------------
# Accuracy of the timing models
# ------------------------------------------------------------------

# Each level's ports are timed from its Liberty model in a wrapper and
# from its netlist with SPEF, at the slow and the fast corner in both
# modes. The models are taken from ACCURACY_MODELS, so that a fault run
# can point at a deliberately wrong one.
ACCURACY_DIR      ?= $(VIEWS_DIR)/accuracy
ACCURACY_MODELS   ?= $(VIEWS_DIR)
ACCURACY_LEVELS   ?= $(VIEW_LEVELS)
ACCURACY_SESSIONS ?= func.slow func.fast shift.slow shift.fast
ACCURACY_LIMIT_PS := 20

session_mode   = $(word 1,$(subst ., ,$(1)))
session_corner = $(word 2,$(subst ., ,$(1)))

# $(1) level
define ACCURACY_RULES
$(ACCURACY_DIR)/$(1).%.netlist.log: $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/fulnek_lane/fulnek_lane.v \
    $(foreach corner,slow fast,$(VIEWS_DIR)/$(1)/$(1).$(corner).spef $(VIEWS_DIR)/fulnek_lane/fulnek_lane.$(corner).spef)
	@mkdir -p $$(@D)
	$(call VIEW_LOGGED,VIEW_SIDE=netlist VIEW_LEVEL=$(1) VIEW_MODE=$$(call session_mode,$$*) \
	    VIEW_CORNER=$$(call session_corner,$$*) VIEW_LIBERTY="$$(LIBERTY_$$(call session_corner,$$*))" \
	    VIEW_SDC=constraints/$(1).$$(call session_mode,$$*).sdc VIEW_REPORTS=$$(@D) \
	    VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1).$$(call session_corner,$$*).spef \
	    VIEW_LANE_NETLIST=$(VIEWS_DIR)/fulnek_lane/fulnek_lane.v \
	    VIEW_LANE_SPEF=$(VIEWS_DIR)/fulnek_lane/fulnek_lane.$$(call session_corner,$$*).spef \
	    $(STA_VIEW) flow/views/port_timing.tcl,$$@.tmp)
	mv $$@.tmp $$@

$(ACCURACY_DIR)/$(1).%.model.log: $(ACCURACY_DIR)/$(1).%.netlist.log $(VIEWS_DIR)/$(1)/$(1).v \
    $(ACCURACY_MODELS)/$(1)/$(1).slow.lib $(ACCURACY_MODELS)/$(1)/$(1).fast.lib
	$(call VIEW_LOGGED,VIEW_SIDE=model VIEW_LEVEL=$(1) VIEW_MODE=$$(call session_mode,$$*) \
	    VIEW_CORNER=$$(call session_corner,$$*) VIEW_LIBERTY="$$(LIBERTY_$$(call session_corner,$$*))" \
	    VIEW_SDC=constraints/$(1).$$(call session_mode,$$*).sdc VIEW_REPORTS=$$(@D) VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v \
	    VIEW_MODEL=$(ACCURACY_MODELS)/$(1)/$(1).$$(call session_corner,$$*).lib \
	    VIEW_REFERENCE="$$$$(awk '/^REFERENCE /{print $$$$2, $$$$3, $$$$4}' $$<)" \
	    $(STA_VIEW) flow/views/port_timing.tcl,$$@.tmp)
	mv $$@.tmp $$@
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call ACCURACY_RULES,$(level))))

ACCURACY_LOGS = $(foreach level,$(ACCURACY_LEVELS),$(foreach session,$(ACCURACY_SESSIONS), \
                  $(ACCURACY_DIR)/$(level).$(session).netlist.log $(ACCURACY_DIR)/$(level).$(session).model.log))

.PHONY: views-accuracy views-accuracy-fault accuracy-logs

## views-accuracy      port slack from each Liberty view against netlist and SPEF, at most 20 ps apart
views-accuracy:
	$(MAKE) --no-print-directory -j $(VIEWS_THREADS) accuracy-logs
	$(PYTHON) flow/views/compare.py --limit-ps $(ACCURACY_LIMIT_PS) --out $(ACCURACY_DIR)/accuracy.txt $(ACCURACY_LOGS)

accuracy-logs: $(ACCURACY_LOGS)

# The fault's lane model is written with the SDC's driving cells taken
# out, so that every port is driven by an ideal step: the clock then
# reaches the registers earlier than any driving cell lets it, and the
# outputs' setup, 15 ps apart on the good model, must be caught.
ACCURACY_FAULT_DIR = $(VIEWS_DIR)/fault

$(ACCURACY_FAULT_DIR)/fulnek_lane.undriven.sdc: constraints/fulnek_lane.func.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -n 'set_driving_cell' $@

$(ACCURACY_FAULT_DIR)/fulnek_lane/fulnek_lane.%.lib: $(VIEWS_DIR)/fulnek_lane/fulnek_lane.v $(VIEWS_DIR)/fulnek_lane/fulnek_lane.%.spef \
    $(ACCURACY_FAULT_DIR)/fulnek_lane.undriven.sdc
	@mkdir -p $(@D)
	$(call VIEW_LOGGED,VIEW_LEVEL=fulnek_lane VIEW_CORNER=$* VIEW_LIBERTY="$(LIBERTY_$*)" \
	    VIEW_SDC=$(ACCURACY_FAULT_DIR)/fulnek_lane.undriven.sdc VIEW_NETLIST=$< VIEW_SPEF=$(VIEWS_DIR)/fulnek_lane/fulnek_lane.$*.spef \
	    VIEW_FILE=$@ $(STA_VIEW) flow/views/timing_model.tcl,$@.log)

## views-accuracy-fault the accuracy check must fail on a lane model written without driving cells
views-accuracy-fault:
	@status=0; $(MAKE) --no-print-directory views-accuracy ACCURACY_LEVELS=fulnek_lane \
	    ACCURACY_MODELS=$(ACCURACY_FAULT_DIR) ACCURACY_DIR=$(ACCURACY_FAULT_DIR)/accuracy \
	    > $(ACCURACY_FAULT_DIR).log 2>&1 || status=$$?; \
	grep -E '^(ACCURACY|  )' $(ACCURACY_FAULT_DIR).log; \
	if [ $$status -ne 0 ] && grep -q -E '^ACCURACY FAIL, [0-9]+ differences? over 20 ps' $(ACCURACY_FAULT_DIR).log \
	    && grep -q -E '^  over the limit: fulnek_lane func slow slice out setup ' $(ACCURACY_FAULT_DIR).log; \
	then echo "views-accuracy-fault: PASS, the model written without driving cells was caught"; \
	else echo "views-accuracy-fault: FAIL, the model written without driving cells was not caught"; exit 1; fi
