# ==================================================================
# eco.mk
# ECO 1 sources, synthesis and testbench fault run
# ==================================================================

# The frozen RTL and testbench stay as they are. ECO 1 patches a copy of
# rtl/ and tb/ in the build, and its sign-off configuration reads that
# copy through its own design.json.
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_FOLDERS := rtl tb
ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_DESIGN  := $(ECO1_DIR)/design.json
ECO1_STAMP   := $(ECO1_DIR)/inputs.sha256

# Paths in design.json are taken from the repository's root
ECO1_SRC_PATH = $(patsubst $(ROOT)/%,%,$(ECO1_SRC))

.PHONY: eco1-sources eco1-synth eco1-bench-fault eco1-inputs-changed

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

# The stamp holds the checksum of every input and is rewritten only when
# one of them changed, so the copy is made again on a change of content
# and not on a newer time stamp alone
ECO1_INPUTS = $(sort $(shell find $(ECO1_FOLDERS) -type f -not -name '*.pyc')) \
              $(ECO1_PATCHES) design.json flow/eco/eco_design.py mk/eco.mk

eco1-inputs-changed:

$(ECO1_STAMP): eco1-inputs-changed
	@mkdir -p $(ECO1_DIR)
	@for file in $(ECO1_PATCHES); do \
	    [ -f $$file ] || { echo "eco1-sources: $$file is missing"; exit 1; }; \
	done
	@sha256sum $(ECO1_INPUTS) > $(ECO1_STAMP).new
	@if cmp -s $(ECO1_STAMP).new $(ECO1_STAMP); then rm $(ECO1_STAMP).new; else mv $(ECO1_STAMP).new $(ECO1_STAMP); fi

$(ECO1_DESIGN): $(ECO1_STAMP)
	@rm -rf $(ECO1_SRC) $(ECO1_SRC).part $@
	@mkdir -p $(ECO1_SRC).part
	@cp -r $(ECO1_FOLDERS) $(ECO1_SRC).part/
	@for file in $(ECO1_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC).part -i $(ROOT)/$$file \
	        || { echo "eco1-sources: $$file does not apply"; exit 1; }; \
	done
	@[ -z "$$(find $(ECO1_SRC).part -name '*.rej' -o -name '*.orig')" ] \
	    || { echo "eco1-sources: rejected hunks in $(ECO1_SRC).part"; exit 1; }
	@mv $(ECO1_SRC).part $(ECO1_SRC)
	@$(PYTHON) flow/eco/eco_design.py --design design.json --source $(ECO1_SRC_PATH) \
	    --folders $(ECO1_FOLDERS) --out $@
	@echo "eco1-sources: $(ECO1_PATCHES) applied to $(ECO1_SRC_PATH)"

## eco1-sources        copy of rtl/ and tb/ with ECO 1's patches, and its design.json
eco1-sources: $(ECO1_DESIGN)

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The top's own synthesis in a flow variant of its own, on the patched
# copy in the base order of files. Its netlist is files.synth of the
# ECO's sign-off configuration.
ECO1_SYNTH_RUN     = $(TOP_RUN)-eco1-synth
ECO1_SYNTH_RESULTS = $(TOP_WORK)/results/$(PLATFORM_ID)/fulnek/$(ECO1_SYNTH_RUN)
ECO1_VERILOG       = $(foreach folder,common lane top,$(sort $(wildcard $(ECO1_SRC)/rtl/$(folder)/*.sv)))

## eco1-synth          top synthesis of ECO 1's patched RTL
eco1-synth: eco1-sources
	$(TOP_ORFS) FLOW_VARIANT=$(ECO1_SYNTH_RUN) VERILOG_FILES='$(ECO1_VERILOG)' $(ECO1_SYNTH_RESULTS)/1_2_yosys.v
	$(PYTHON) flow/synth_size.py --level top --liberty $(SLOW_LIBERTY) \
	    --stat $(TOP_WORK)/reports/$(PLATFORM_ID)/fulnek/$(ECO1_SYNTH_RUN)/synth_stat.txt

# ------------------------------------------------------------------
# Testbench fault run
# ------------------------------------------------------------------

# The patched bench on the unpatched RTL must fail its run apb, first on
# DONE_COUNT still counting after the clear alone
ECO1_FAULT_DIR     = $(ECO1_DIR)/bench_fault
ECO1_FAULT_EXE     = $(ECO1_FAULT_DIR)/obj/fulnek_tb
ECO1_BASE_RTL      = $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
ECO1_FAULT_SOURCES = $(filter $(TOP_SRAM_MODELS)/%,$(TOP_SIM_SOURCES)) \
                     $(ECO1_SRC_PATH)/tb/models/sg13g2_slgcp_1.v \
                     $(filter %_pkg.sv,$(ECO1_BASE_RTL)) $(filter-out %_pkg.sv,$(ECO1_BASE_RTL)) \
                     $(addprefix $(ECO1_SRC_PATH)/tb/,fulnek_tb_axi_memory.sv fulnek_tb_axi_check.sv \
                       fulnek_tb_apb.sv fulnek_tb_apb_check.sv fulnek_tb_done_check.sv fulnek_tb.sv)
ECO1_FAULT_FIRST   = BENCH FAIL: DONE_COUNT after the clear alone: register 0x020 reads 0x0000000[1-9a-f],

$(ECO1_FAULT_EXE): $(ECO1_DESIGN) $(ECO1_BASE_RTL) mk/eco.mk
	@[ -n "$(PDK_ROOT)" ] || { echo "eco1-bench-fault: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(ECO1_FAULT_DIR)
	@echo "verilator: building $@"
	@$(call INTERNAL_SIM_VERILATOR,$(ECO1_FAULT_DIR)) $(ECO1_FAULT_SOURCES) > $(ECO1_FAULT_DIR)/build.log 2>&1 \
	    || { tail -n 40 $(ECO1_FAULT_DIR)/build.log; exit 1; }

## eco1-bench-fault    ECO 1's bench must fail on the unpatched RTL, at the clear alone
eco1-bench-fault: $(ECO1_FAULT_EXE)
	@log=$(ECO1_FAULT_DIR)/test=apb.log; \
	$(ECO1_FAULT_EXE) +test=apb +period_ns=$(TOP_SIM_PERIOD) > $$log 2>&1; \
	grep -m 4 'BENCH FAIL' $$log; \
	if ! grep -q '^BENCH PASS$$' $$log && grep -m 1 'BENCH FAIL' $$log | grep -q '^$(ECO1_FAULT_FIRST)'; then \
	    echo "eco1-bench-fault: PASS, the bench failed the unpatched RTL at the clear alone"; \
	else echo "eco1-bench-fault: FAIL, the bench did not fail the unpatched RTL as expected, see $$log"; exit 1; fi
