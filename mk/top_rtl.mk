# ==================================================================
# top_rtl.mk
# Lint of the top-level RTL
# ==================================================================

TOP_LINT_DIR    := $(BUILD)/top_rtl
TOP_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The lane's own RTL, packages first, once it is in the tree; until then a
# port stub kept in the build area
TOP_LINT_LANE = $(if $(wildcard rtl/lane/fulnek_lane.sv),$(sort $(wildcard rtl/lane/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/lane/*.sv))),$(TOP_LINT_DIR)/fulnek_lane_stub.sv)

TOP_LINT_SOURCES = \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	tb/models/sg13g2_slgcp_1.v \
	$(sort $(wildcard rtl/common/*.sv)) \
	$(TOP_LINT_LANE) \
	$(sort $(wildcard rtl/top/*.sv))

# Kit and simulation models are not ours to lint. Chain 16 has no
# registers until scan insertion, and APB address bits 1:0 are ignored.
# Each reset is sampled as data by the other domain's synchronizer, and
# disables the assertions of its own domain.
define TOP_LINT_WAIVERS
`verilator_config
lint_off -file "$(TOP_SRAM_MODELS)/*"
lint_off -file "*tb/models/*"
lint_off -file "$(TOP_LINT_DIR)/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fulnek.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fulnek_apb_regs.sv" -match "*apb_paddr*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/fulnek.sv" -match "*_rst_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/fulnek_packer.sv" -match "*rst_n*"
endef
export TOP_LINT_WAIVERS

.PHONY: lint-top

## lint-top          Verilator lint (-Wall) of rtl/common, rtl/lane and rtl/top
lint-top:
	@[ -n "$(PDK_ROOT)" ] || { echo "lint-top: PDK_ROOT is not set"; exit 1; }
	@for f in $(TOP_LINT_LANE); do \
		[ -f "$$f" ] || { echo "lint-top: missing $$f (no lane RTL and no port stub)"; exit 1; }; \
	done
	@mkdir -p $(TOP_LINT_DIR)
	@echo "$$TOP_LINT_WAIVERS" > $(TOP_LINT_DIR)/waivers.vlt
	verilator --lint-only -Wall -DFUNCTIONAL --timing --top-module fulnek \
		$(TOP_LINT_DIR)/waivers.vlt $(TOP_LINT_SOURCES)
