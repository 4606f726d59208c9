# ==================================================================
# sim_activity.mk
# Workload activity for power, dumped from the top bench
# ==================================================================

ACTIVITY_SIM_DIR     := $(SIM_BUILD)/sim_activity
ACTIVITY_SIM_EXE     := $(ACTIVITY_SIM_DIR)/obj/fulnek_tb
ACTIVITY_SIM_THREADS := 4
ACTIVITY_VCD         := $(ACTIVITY_SIM_DIR)/workload.vcd
ACTIVITY_SETTLE      := 500
ACTIVITY_CYCLES      := 4000

ACTIVITY_SIM_SOURCES  = $(SIM_ROOT)tb/fulnek_tb_activity.vlt $(TOP_SIM_SOURCES) $(SIM_ROOT)tb/fulnek_tb_activity.sv

ACTIVITY_SIM_VERILATOR := verilator --binary --timing --trace -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	-j $(ACTIVITY_SIM_THREADS) --threads 1 --top-module fulnek_tb -Mdir $(ACTIVITY_SIM_DIR)/obj -o fulnek_tb

.PHONY: activity-build activity

## activity-build  build the top bench with the activity dump
activity-build: $(ACTIVITY_SIM_EXE)

$(ACTIVITY_SIM_EXE): $(ACTIVITY_SIM_SOURCES) mk/sim.mk mk/sim_activity.mk
	@[ -n "$(PDK_ROOT)" ] || { echo "activity: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(ACTIVITY_SIM_DIR)
	$(ACTIVITY_SIM_VERILATOR) $(ACTIVITY_SIM_SOURCES) > $(ACTIVITY_SIM_DIR)/build.log 2>&1 \
		|| { tail -n 40 $(ACTIVITY_SIM_DIR)/build.log; exit 1; }
	@touch $@

# The run ends with the window, so its log has no BENCH PASS. It must
# show the whole window and no failure or simulator error.
$(ACTIVITY_VCD): $(ACTIVITY_SIM_EXE)
	@log=$(ACTIVITY_SIM_DIR)/workload.log; \
	$(ACTIVITY_SIM_EXE) +test=workload +period_ns=$(TOP_SIM_PERIOD) +activity_vcd=$@.part \
	    +activity_settle=$(ACTIVITY_SETTLE) +activity_cycles=$(ACTIVITY_CYCLES) > $$log 2>&1; \
	grep '^ACTIVITY ' $$log; \
	if ! grep -q -E '^ACTIVITY end .* $(ACTIVITY_CYCLES) cycles,' $$log \
	    || grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
	    echo "activity: the workload run did not complete its window, see $$log"; rm -f $@.part; exit 1; \
	fi; \
	mv $@.part $@

$(IR_ACTIVITY): $(ACTIVITY_VCD) $(SIGNOFF_LANE_NETLIST) $(SIGNOFF_TOP_NETLIST) flow/signoff/activity_saif.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/signoff/activity_saif.py --vcd $(ACTIVITY_VCD) --scope $(subst /,.,$(IR_SCOPE)) \
	    --top-netlist $(SIGNOFF_TOP_NETLIST) --lane-netlist $(SIGNOFF_LANE_NETLIST) --lanes $(IR_LANES) \
	    --output $@.part > $(@D)/saif.log 2>&1; \
	status=$$?; cat $(@D)/saif.log; [ $$status -eq 0 ] && mv $@.part $@

## activity        workload activity as SAIF under both levels' netlist names
activity: $(IR_ACTIVITY)
