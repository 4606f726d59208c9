# ==================================================================
# lane_rtl.mk
# Lane RTL lint and stand-alone decoder synthesis
# ==================================================================

LANE_RTL_BUILD    := $(BUILD)/lane_rtl
LANE_RTL_PACKAGE  := rtl/lane/fulnek_lane_pkg.sv
LANE_RTL_SOURCES  := $(LANE_RTL_PACKAGE) $(filter-out $(LANE_RTL_PACKAGE),$(sort $(wildcard rtl/lane/*.sv)))
LANE_RTL_WRAPPERS := rtl/common/fulnek_clock_gate.sv rtl/common/fulnek_sram_512x32.sv rtl/common/fulnek_sram_512x64.sv
LANE_LINT_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANE_LINT_MODELS  := tb/models/sg13g2_slgcp_1.v \
                     $(LANE_LINT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                     $(LANE_LINT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(LANE_LINT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# abc -fast -D instead of abc -D for the decoder
DECODER_ABC_FAST ?= 0

.PHONY: lint-lane synth-decoder synth-lane-unit

# The kit's SRAM models and the clock-gate model are linted by their
# owners, so their warnings are switched off by file.
## lint-lane        Verilator -Wall lint of the lane RTL
lint-lane:
	@mkdir -p $(LANE_RTL_BUILD)
	@printf '%s\n' '`verilator_config' \
	    'lint_off -file "*sg13g2_sram/verilog/*"' \
	    'lint_off -file "*tb/models/*"' > $(LANE_RTL_BUILD)/lint.vlt
	verilator --lint-only -Wall -DFUNCTIONAL --top-module fulnek_lane \
	    $(LANE_RTL_BUILD)/lint.vlt $(LANE_RTL_WRAPPERS) $(LANE_RTL_SOURCES) $(LANE_LINT_MODELS)

## synth-decoder    Stand-alone synthesis and stage timing of the lane decoder
synth-decoder:
	@mkdir -p $(LANE_RTL_BUILD)/decoder
	DECODER_OUT=$(LANE_RTL_BUILD)/decoder ABC_FAST=$(DECODER_ABC_FAST) \
	    yosys -q -l $(LANE_RTL_BUILD)/decoder/synth.log -c flow/unit/decoder_synth.tcl
	DECODER_OUT=$(LANE_RTL_BUILD)/decoder \
	    sta -no_init -exit flow/unit/decoder_sta.tcl > $(LANE_RTL_BUILD)/decoder/timing.rpt 2>&1 \
	    || { tail -n 20 $(LANE_RTL_BUILD)/decoder/timing.rpt; exit 1; }
	@grep -A3 "Chip area" $(LANE_RTL_BUILD)/decoder/decoder_cells.rpt
	@grep "worst slack" $(LANE_RTL_BUILD)/decoder/timing.rpt

## synth-lane-unit  Stand-alone synthesis, cell count and timing of the whole lane
synth-lane-unit:
	@mkdir -p $(LANE_RTL_BUILD)/lane
	LANE_OUT=$(LANE_RTL_BUILD)/lane \
	    yosys -q -l $(LANE_RTL_BUILD)/lane/synth.log -c flow/unit/lane_synth.tcl
	LANE_OUT=$(LANE_RTL_BUILD)/lane \
	    sta -no_init -exit flow/unit/lane_sta.tcl > $(LANE_RTL_BUILD)/lane/timing.rpt 2>&1 \
	    || { tail -n 20 $(LANE_RTL_BUILD)/lane/timing.rpt; exit 1; }
	@cat $(LANE_RTL_BUILD)/lane/cell_summary.rpt
	@grep "worst slack" $(LANE_RTL_BUILD)/lane/timing.rpt
