# ==================================================================
# signoff_antenna.mk
# Antenna rules on each level's merged GDS, by a stricter deck
# ==================================================================

# The sign-off command's antenna check runs check_antennas on the
# database, which sees of a lane or an SRAM only what its LEF states,
# and the kit's antenna.drc counts a driver that only a higher metal
# joins. The deck written by flow/signoff/antenna_deck.py judges every
# layer as it is built, on the GDS with the lanes' and SRAMs' own metal
# and gates merged in (doc/techsetup.rst, section 3.9).

ANTENNA_THREADS  := 4
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_OUT       = $(SIGNOFF_OUT)/antenna
ANTENNA_DECK      = $(ANTENNA_OUT)/strict.drc

ANTENNA_GDS_lane   = $(SIGNOFF_LANE_DIR)/6_final.gds
ANTENNA_GDS_top    = $(SIGNOFF_TOP_DIR)/6_final.gds
ANTENNA_ODB_lane   = $(SIGNOFF_LANE_DIR)/6_final.odb
ANTENNA_ODB_top    = $(SIGNOFF_TOP_DIR)/6_final.odb
ANTENNA_CELL_lane  = fulnek_lane
ANTENNA_CELL_top   = fulnek

$(ANTENNA_DECK): flow/signoff/antenna_deck.py $(ANTENNA_KIT_DECK)
	@mkdir -p $(@D)
	$(PYTHON) flow/signoff/antenna_deck.py --deck $(ANTENNA_KIT_DECK) --out $@

# The deck on one GDS: $(1) name, $(2) GDS, $(3) top cell, $(4) folder,
# $(5) places file or empty. Exit status 0 pass, 2 miss, 1 not judged.
define ANTENNA_DECK_RUN
mkdir -p $(4); status=0; \
klayout -b -r $(ANTENNA_DECK) -rd input=$(2) -rd topcell=$(3) -rd report=$(4)/antenna.lyrdb \
    -rd threads=$(ANTENNA_THREADS) -rd run_mode=deep > $(4)/klayout.log 2>&1 || status=$$?; \
$(PYTHON) flow/signoff/antenna_report.py --level $(1) --report $(4)/antenna.lyrdb --log $(4)/klayout.log \
    --status $$status $(if $(5),--places $(5)) > $(4)/antenna.log 2>&1; status=$$?; \
cat $(4)/antenna.log; exit $$status
endef

.PHONY: antenna-gds antenna-gds-lane antenna-gds-top antenna-gds-fault

## antenna-gds         antenna ratios of both levels' merged GDS, each layer judged as it is built
antenna-gds: antenna-gds-lane antenna-gds-top

## antenna-gds-lane    the lane's GDS with its SRAMs merged in; its ports have no driver there
## antenna-gds-top     the top's GDS with the lanes and SRAMs merged in
antenna-gds-lane antenna-gds-top: antenna-gds-%: $(ANTENNA_DECK)
	@$(PYTHON_EXE) flow/views/check_gds.py --gds $(ANTENNA_GDS_$*) --top $(ANTENNA_CELL_$*) \
	    $(VIEW_MACROS_$(ANTENNA_CELL_$*))
	@mkdir -p $(ANTENNA_OUT)/$*
	@ANTENNA_ODB=$(ANTENNA_ODB_$*) ANTENNA_PLACES=$(ANTENNA_OUT)/$*/places.tsv \
	    $(OPENROAD_SIGNOFF) flow/signoff/antenna_places.tcl > $(ANTENNA_OUT)/$*/places.log 2>&1 \
	    || { tail -n 20 $(ANTENNA_OUT)/$*/places.log; exit 1; }
	@$(call ANTENNA_DECK_RUN,$*,$(ANTENNA_GDS_$*),$(ANTENNA_CELL_$*),$(ANTENNA_OUT)/$*,$(ANTENNA_OUT)/$*/places.tsv)

# Three inverters with 1000 um of Metal2 on their input: at x = 0 with
# nothing else on the net, at x = 20 with a diode beside it, and at
# x = 40 with a driver joined only through Metal3, which the kit's own
# deck passes (flow/signoff/antenna_fault_gds.py)
ANTENNA_FAULT_DIR = $(ANTENNA_OUT)/fault

## antenna-gds-fault   the check must miss the bare and the bridged inverter, and pass the one with a diode
antenna-gds-fault: $(ANTENNA_DECK)
	@mkdir -p $(ANTENNA_FAULT_DIR)
	@$(PYTHON_EXE) flow/signoff/antenna_fault_gds.py \
	    --cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    --lef $(FLOW_HOME)/platforms/$(PLATFORM_ID)/lef/sg13g2_stdcell.lef --out $(ANTENNA_FAULT_DIR)/fault.gds
	@log=$(ANTENNA_FAULT_DIR)/antenna.log; status=0; \
	( $(call ANTENNA_DECK_RUN,fault,$(ANTENNA_FAULT_DIR)/fault.gds,antenna_fault,$(ANTENNA_FAULT_DIR),) ) \
	    > /dev/null || status=$$?; \
	cat $$log; \
	if [ $$status -eq 2 ] && grep -q '^ANTENNA fault Ant.b .* at (0\.[0-9]*, ' $$log \
	    && grep -q '^ANTENNA fault Ant.b .* at (40\.[0-9]*, ' $$log \
	    && ! grep -q ' at (2[0-9]\.' $$log && grep -q '^ANTENNA fault 2 nets over the limit' $$log; \
	then echo "antenna-gds-fault: PASS, the bare and the bridged inverter were caught, and the one with a diode was not"; \
	else echo "antenna-gds-fault: FAIL, the fault GDS was not judged as those two nets over the limit"; exit 1; fi
