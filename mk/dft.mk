# ==================================================================
# dft.mk
# Scan shift and four-state simulations
# ==================================================================

DFT_WORK    := $(BUILD)/dft
DFT_THREADS := 3

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

# Stitched databases of the flow; any stage after global placement. The
# scan simulation reads no RTL, so an ECO is run on its own databases.
SCAN_STAGE       ?= 3_place
# The lane's final database is its ECO variant
SCAN_LANE_DB     ?= $(if $(filter 6_final,$(SCAN_STAGE)),$(LANE_FINAL_RESULTS),$(LANE_RESULTS))/$(SCAN_STAGE).odb
SCAN_LANE_CHAINS ?= $(LANE_RESULTS)/scan_chains.txt
SCAN_TOP_DB      ?= $(TOP_RESULTS)/$(SCAN_STAGE).odb
SCAN_TOP_CHAINS  ?= $(TOP_RESULTS)/scan_chains.txt

SCAN_SIM = $(PYTHON) tb/scan/scan_sim.py --threads $(DFT_THREADS)

.PHONY: scan-sim scan-sim-lane scan-sim-top scan-sim-fault

## scan-sim            scan shift simulation of the lane and the top
scan-sim: scan-sim-lane scan-sim-top

## scan-sim-lane       shift through every chain of the stitched lane netlist
scan-sim-lane:
	$(SCAN_SIM) --level lane --db $(SCAN_LANE_DB) --chains $(SCAN_LANE_CHAINS) \
	    --work $(DFT_WORK)/scan_lane

## scan-sim-top        shift through every chain of the top, stitched lanes linked in
scan-sim-top:
	$(SCAN_SIM) --level top --db $(SCAN_TOP_DB) --chains $(SCAN_TOP_CHAINS) \
	    --lane-db $(SCAN_LANE_DB) --lane-chains $(SCAN_LANE_CHAINS) --work $(DFT_WORK)/scan_top

## scan-sim-fault      the scan simulation must fail on a lane netlist with chain 1 broken
scan-sim-fault:
	@mkdir -p $(DFT_WORK)/scan_fault
	@if $(SCAN_SIM) --level lane --db $(SCAN_LANE_DB) --chains $(SCAN_LANE_CHAINS) \
	    --work $(DFT_WORK)/scan_fault --break-link 1 > $(DFT_WORK)/scan_fault/check.log 2>&1; then \
	    cat $(DFT_WORK)/scan_fault/check.log; \
	    echo "scan-sim-fault: FAIL, the broken chain passed"; exit 1; \
	fi
	@cat $(DFT_WORK)/scan_fault/check.log
	@grep -q '^Broken link' $(DFT_WORK)/scan_fault/check.log \
	    && grep -q '^chain  1 .* FAIL$$' $(DFT_WORK)/scan_fault/check.log \
	    && [ $$(grep -c '^chain .* PASS$$' $(DFT_WORK)/scan_fault/check.log) -eq 3 ] \
	    || { echo "scan-sim-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "scan-sim-fault: PASS, the broken link in chain 1 was caught"

# ------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------

# RTL and bench from SIM_SOURCE when it is given (mk/sim.mk), with the
# work folder beside that copy
XCHECK_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_RTL_ALL      = $(sort $(wildcard $(addprefix $(SIM_ROOT),rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)))
XCHECK_RTL          = $(filter %_pkg.sv,$(XCHECK_RTL_ALL)) $(filter-out %_pkg.sv,$(XCHECK_RTL_ALL))
XCHECK_WORK         = $(SIM_BUILD)/dft
XCHECK_MODELS       = \
	$(XCHECK_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(XCHECK_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(XCHECK_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(XCHECK_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SIM_ROOT)tb/models/sg13g2_slgcp_1.v

# A run of 4,000 cycles sees every AXI channel; XCHECK_COMPLETE=1 runs
# the first picture to its completion
XCHECK_CASE     ?= tests/cases/small
XCHECK_TRAFFIC  ?= 4000
XCHECK_COMPLETE ?= 0
XCHECK_ARGS      = +case=$(XCHECK_CASE) +traffic=$(XCHECK_TRAFFIC) $(if $(filter 1,$(XCHECK_COMPLETE)),+complete)

# Compile and run in DIR from RTL; the verdict is the bench's last line
# and no unknown value anywhere in the log
define XCHECK_RUN
mkdir -p $$dir; \
iverilog -g2012 -DFUNCTIONAL -s fulnek_xcheck_tb -o $$dir/xcheck.vvp $(XCHECK_MODELS) $$rtl \
    $(SIM_ROOT)tb/xcheck/fulnek_xcheck_tb.sv > $$dir/compile.log 2>&1 \
    || { grep -v 'sorry: constant selects' $$dir/compile.log | tail -n 20; echo "xcheck: FAIL, iverilog did not compile"; exit 1; }; \
vvp -n $$dir/xcheck.vvp $(XCHECK_ARGS) > $$dir/run.log 2>&1; \
code=$$?; \
grep -v 'finish called' $$dir/run.log | grep -v '^\s*$$' | tail -n 24; \
status=0; \
[ $$code -eq 0 ] || status=1; \
[ "$$(grep -v -e 'finish called' -e '^\s*$$' $$dir/run.log | tail -n 1)" = "XCHECK PASS" ] || status=1; \
! grep -q -e '^X at ' -e 'XCHECK FAIL' -e 'ERROR' -e 'error:' $$dir/run.log || status=1
endef

.PHONY: xcheck xcheck-fault

## xcheck              four-state run of the top RTL: no unknown control output
xcheck:
	@[ -d "$(XCHECK_SRAM_MODELS)" ] || { echo "xcheck: FAIL, no SRAM models under PDK_ROOT"; exit 1; }
	@$(call SIM_SOURCE_CHECK,xcheck)
	@dir=$(XCHECK_WORK)/xcheck; rtl="$(XCHECK_RTL)"; \
	$(XCHECK_RUN); \
	if [ $$status -eq 0 ]; then echo "xcheck: PASS"; else echo "xcheck: FAIL"; exit 1; fi

## xcheck-fault        the four-state run must fail on RTL whose pic_done_valid resets to X
xcheck-fault:
	@[ -d "$(XCHECK_SRAM_MODELS)" ] || { echo "xcheck-fault: FAIL, no SRAM models under PDK_ROOT"; exit 1; }
	@$(call SIM_SOURCE_CHECK,xcheck-fault)
	@dir=$(XCHECK_WORK)/xcheck_fault; rm -rf $$dir/rtl; mkdir -p $$dir/rtl; \
	cp $(XCHECK_RTL) $$dir/rtl/; \
	sed -i "0,/pic_done_valid <= 1'b0;/s//pic_done_valid <= 1'bx;/" $$dir/rtl/fulnek_picture.sv; \
	[ "$$(grep -c "pic_done_valid <= 1'bx;" $$dir/rtl/fulnek_picture.sv)" = 1 ] \
	    || { echo "xcheck-fault: FAIL, the fault could not be placed in fulnek_picture.sv"; exit 1; }; \
	rtl="$(addprefix $$dir/rtl/,$(notdir $(XCHECK_RTL)))"; \
	$(XCHECK_RUN); \
	if [ $$status -eq 0 ]; then echo "xcheck-fault: FAIL, the unknown pic_done_valid passed"; exit 1; fi; \
	grep -q '^X at .*: pic_done_valid = x' $$dir/run.log \
	    || { echo "xcheck-fault: FAIL, the check failed for another reason"; exit 1; }; \
	echo "xcheck-fault: PASS, the unknown pic_done_valid was caught"
