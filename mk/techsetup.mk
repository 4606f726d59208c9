# ==================================================================
# techsetup.mk
# Don't-use list and wire RC from the kit
# ==================================================================

TECHSETUP       := flow/techsetup
TECHSETUP_CHECK := $(BUILD)/techsetup/check

# The layer and via RC fitted to extraction (make rc-fit), once there is one
RC_FIT ?= $(wildcard $(TECHSETUP)/rc_fit.csv)

DONT_USE_INPUTS = $(TECHSETUP)/dont_use.py $(TECHSETUP)/liberty.py \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_*.lib) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

RC_INPUTS = $(TECHSETUP)/rc_layers.py $(RC_FIT) \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/*.rules)

.PHONY: techsetup techsetup-check rc-fit rc-agreement rc-agreement-fault long-nets long-nets-fault
.PHONY: rc-agreement-fault-resistance

## techsetup           regenerate the don't-use list and the layer RC from the kit
techsetup: $(TECHSETUP)/dont_use.tcl $(TECHSETUP)/rc_layers.tcl

$(TECHSETUP)/dont_use.tcl $(TECHSETUP)/dont_use.mk &: $(DONT_USE_INPUTS)
	$(PYTHON) $(TECHSETUP)/dont_use.py --tcl $(TECHSETUP)/dont_use.tcl --mk $(TECHSETUP)/dont_use.mk

$(TECHSETUP)/rc_layers.tcl: $(RC_INPUTS)
	$(PYTHON) $(TECHSETUP)/rc_layers.py --out $@ $(if $(RC_FIT),--fit $(RC_FIT))

## techsetup-check     fail if the committed set-up files differ from their generators' output
techsetup-check:
	mkdir -p $(TECHSETUP_CHECK)
	$(PYTHON) $(TECHSETUP)/dont_use.py --tcl $(TECHSETUP_CHECK)/dont_use.tcl --mk $(TECHSETUP_CHECK)/dont_use.mk > /dev/null
	$(PYTHON) $(TECHSETUP)/rc_layers.py --out $(TECHSETUP_CHECK)/rc_layers.tcl $(if $(RC_FIT),--fit $(RC_FIT)) > /dev/null
	diff $(TECHSETUP)/dont_use.tcl $(TECHSETUP_CHECK)/dont_use.tcl
	diff $(TECHSETUP)/dont_use.mk $(TECHSETUP_CHECK)/dont_use.mk
	diff $(TECHSETUP)/rc_layers.tcl $(TECHSETUP_CHECK)/rc_layers.tcl

# ------------------------------------------------------------------
# RC fit and agreement
# ------------------------------------------------------------------

RC_WORK    := $(BUILD)/rcfit
RC_THREADS ?= 4
RC_RUN     ?= lane flow run $(LANE_RUN)
RC_ROUTED   = $(LANE_RESULTS)/6_final.odb
RC_GLOBAL   = $(LANE_RESULTS)/5_1_grt.odb

# Each level is judged against its own extraction. The top reads the
# lane through its final slow-corner view.
RC_AGREEMENT_lane = --routed $(LANE_RESULTS)/6_final.odb --global-route $(LANE_RESULTS)/5_1_grt.odb \
	--liberty $(SLOW_LIBERTY) --sdc constraints/fulnek_lane.func.sdc
RC_AGREEMENT_top  = --routed $(TOP_RESULTS)/6_final.odb --global-route $(TOP_RESULTS)/5_1_grt.odb \
	--liberty $(SLOW_LIBERTY) $(LANE_FINAL_RESULTS)/fulnek_lane_slow.lib --sdc constraints/fulnek.func.sdc
RC_AGREEMENT = $(PYTHON) $(TECHSETUP)/rc_agreement.py --rc $(TECHSETUP)/rc_layers.tcl --threads $(RC_THREADS)

## rc-fit              fit the layer table and the coupling term to a routed lane's extraction
rc-fit:
	mkdir -p $(RC_WORK)
	set -o pipefail; $(PYTHON) $(TECHSETUP)/rc_fit.py --routed $(RC_ROUTED) --global-route $(RC_GLOBAL) \
	    --liberty $(SLOW_LIBERTY) --run "$(RC_RUN)" --work $(RC_WORK)/fit --out $(TECHSETUP)/rc_fit.csv \
	    --threads $(RC_THREADS) | tee $(RC_WORK)/fit.log
	$(PYTHON) $(TECHSETUP)/rc_layers.py --out $(TECHSETUP)/rc_layers.tcl --fit $(TECHSETUP)/rc_fit.csv
	set -o pipefail; $(PYTHON) $(TECHSETUP)/rc_coupling.py fit --routed $(RC_ROUTED) --global-route $(RC_GLOBAL) \
	    --liberty $(SLOW_LIBERTY) --run "$(RC_RUN)" --work $(RC_WORK)/coupling --out $(TECHSETUP)/rc_coupling.csv \
	    --threads $(RC_THREADS) | tee $(RC_WORK)/coupling.log

## rc-agreement        coupling-aware global-route estimate against extraction per level: WNS and long nets
rc-agreement:
	mkdir -p $(RC_WORK)
	status=0; set -o pipefail; $(foreach level,lane top,\
	$(RC_AGREEMENT) $(RC_AGREEMENT_$(level)) --work $(RC_WORK)/agreement_$(level) 2>&1 \
	    | sed "s/^RC AGREEMENT/RC AGREEMENT $(level)/" | tee $(RC_WORK)/agreement_$(level).log || status=1;) \
	exit $$status

## rc-agreement-fault  the lane's agreement check must miss with every RC value doubled
rc-agreement-fault:
	mkdir -p $(RC_WORK)
	status=0; $(RC_AGREEMENT) $(RC_AGREEMENT_lane) --work $(RC_WORK)/agreement_fault --fault scaled_rc \
	    > $(RC_WORK)/agreement_fault.log 2>&1 || status=$$?; \
	cat $(RC_WORK)/agreement_fault.log; \
	test $$status -eq 2 && grep -q "^RC AGREEMENT FAIL net delay" $(RC_WORK)/agreement_fault.log

## rc-agreement-fault-resistance  the lane's net delay check must miss with the long nets' estimated resistance times 1.5
rc-agreement-fault-resistance:
	mkdir -p $(RC_WORK)
	status=0; $(RC_AGREEMENT) $(RC_AGREEMENT_lane) --work $(RC_WORK)/agreement_fault_resistance \
	    --fault resistance > $(RC_WORK)/agreement_fault_resistance.log 2>&1 || status=$$?; \
	cat $(RC_WORK)/agreement_fault_resistance.log; \
	test $$status -eq 2 && grep -q "^RC AGREEMENT FAIL net delay" $(RC_WORK)/agreement_fault_resistance.log

# ------------------------------------------------------------------
# Long nets
# ------------------------------------------------------------------

# The probe reads the agreement's work folders, so it runs after
# rc-agreement. Drivers and layers come from each level's final database
# (the lane's after its ECO); the delay errors from the agreement.
LONG_NETS      = $(PYTHON) $(TECHSETUP)/long_net_probe.py --threads $(RC_THREADS)
LONG_NETS_lane = --routed $(LANE_FINAL_RESULTS)/6_final.odb --netlist $(LANE_RESULTS)/1_2_yosys.v
LONG_NETS_top  = --routed $(TOP_RESULTS)/6_final.odb --netlist $(TOP_RESULTS)/1_2_yosys.v

## long-nets           long nets' delay errors by driver, length, layer and coupling; no x1 driver on a net over 200 um
long-nets:
	mkdir -p $(RC_WORK)
	status=0; set -o pipefail; $(foreach level,lane top,\
	$(LONG_NETS) $(LONG_NETS_$(level)) --agreement $(RC_WORK)/agreement_$(level) \
	    --out $(RC_WORK)/long_nets_$(level).tsv --check-drivers 2>&1 \
	    | sed "s/^LONG NET \(DRIVERS\|COUNT\)/LONG NET \1 $(level)/" | tee $(RC_WORK)/long_nets_$(level).log || status=1;) \
	exit $$status

## long-nets-fault     the driver rule must fail on the lane when every drive strength below 8 counts as weak
long-nets-fault:
	mkdir -p $(RC_WORK)
	status=0; $(LONG_NETS) $(LONG_NETS_lane) --agreement $(RC_WORK)/agreement_lane \
	    --out $(RC_WORK)/long_nets_fault.tsv --check-drivers --fault weak_below_8 \
	    > $(RC_WORK)/long_nets_fault.log 2>&1 || status=$$?; \
	cat $(RC_WORK)/long_nets_fault.log; \
	test $$status -eq 2 && grep -q "^LONG NET DRIVERS FAIL" $(RC_WORK)/long_nets_fault.log
