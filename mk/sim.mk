# ==================================================================
# sim.mk
# Top-level testbench build and runs under Verilator
# ==================================================================

# Sources from the repository, or from a patched copy of its rtl/ and tb/
# (SIM_SOURCE=folder), whose builds and logs then go beside that copy
SIM_SOURCE ?=
SIM_ROOT   := $(if $(SIM_SOURCE),$(SIM_SOURCE)/,)
SIM_BUILD  := $(if $(SIM_SOURCE),$(abspath $(SIM_SOURCE)/..),$(BUILD))

define SIM_SOURCE_CHECK
[ -z "$(SIM_SOURCE)" ] || [ -f $(SIM_ROOT)rtl/top/fulnek.sv ] \
    || { echo "$(1): SIM_SOURCE=$(SIM_SOURCE) holds no rtl/top/fulnek.sv"; exit 1; }
endef

TOP_SIM_DIR     := $(SIM_BUILD)/sim_top
TOP_SIM_EXE     := $(TOP_SIM_DIR)/obj/fulnek_tb
TOP_SIM_THREADS := 2
TOP_SIM_PERIOD  := 8.62
TOP_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Sources; packages go ahead of the modules that import them
TOP_RTL_ALL := $(sort $(wildcard $(addprefix $(SIM_ROOT),rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)))
TOP_RTL     ?= $(filter %_pkg.sv,$(TOP_RTL_ALL)) $(filter-out %_pkg.sv,$(TOP_RTL_ALL))
TOP_SIM_SOURCES := \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SIM_ROOT)tb/models/sg13g2_slgcp_1.v \
	$(TOP_RTL) \
	$(SIM_ROOT)tb/fulnek_tb_axi_memory.sv \
	$(SIM_ROOT)tb/fulnek_tb_axi_check.sv \
	$(SIM_ROOT)tb/fulnek_tb_apb.sv \
	$(SIM_ROOT)tb/fulnek_tb_apb_check.sv \
	$(SIM_ROOT)tb/fulnek_tb_done_check.sv \
	$(SIM_ROOT)tb/fulnek_tb.sv

# Runs, one line each; the clock period is appended to every run
define TOP_SIM_RUNS
+test=workload
+test=mixed +seed=1
+test=errors +read_error=1 +write_error=2
+test=order
+test=wide
+test=last_short
+test=tall
+test=odd
+test=data_first
+test=apb
+test=core_reset +seed=3
+test=apb_reset +seed=4
+test=reset_sweep +seed=5
endef
export TOP_SIM_RUNS

# Long regression outside the bench's time budget, run at sign-off
define TOP_SIM_LONG_RUNS
+test=hd
+test=mixed +seed=2
endef
export TOP_SIM_LONG_RUNS

TOP_SIM_VERILATOR := verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	-j $(TOP_SIM_THREADS) --threads 1 --top-module fulnek_tb -Mdir $(TOP_SIM_DIR)/obj -o fulnek_tb

# Judge one run from its log: last line BENCH PASS before the simulator's own
# closing report and the internal checks' summaries, and no failure or
# simulator error anywhere
define TOP_SIM_JUDGE
status=0; \
[ "$$(grep -v -E '^- |^FIGURE |^CHECK |^\s*$$' "$$log" | tail -n 1)" = "BENCH PASS" ] || status=1; \
! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|\$$readmem file not found' "$$log" || status=1
endef

# Run every line of the exported list $(1) with the bench $(3) (default
# the top bench), logs in $(4), and print one summary line each
define TOP_SIM_EACH
passed=0; failed=0; total_start=$$(date +%s%N); \
while read -r run; do \
	[ -n "$$run" ] || continue; \
	name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); \
	log="$(or $(4),$(TOP_SIM_DIR))/$$name.log"; \
	start=$$(date +%s%N); \
	$(or $(3),$(TOP_SIM_EXE)) $$run +period_ns=$(TOP_SIM_PERIOD) > "$$log" 2>&1; \
	code=$$?; \
	seconds=$$(awk -v a=$$start -v b=$$(date +%s%N) 'BEGIN { printf "%.2f", (b - a) / 1e9 }'); \
	$(TOP_SIM_JUDGE); \
	[ $$code -eq 0 ] || status=1; \
	figure=$$(grep -h '^FIGURE ' "$$log" | tr '\n' ' '); \
	if [ $$status -eq 0 ]; then \
		passed=$$((passed + 1)); \
		printf 'PASS  %6s s  %-42s %s\n' "$$seconds" "$$run" "$$figure"; \
	else \
		failed=$$((failed + 1)); \
		reason=$$(grep -m 1 'BENCH FAIL\|%Error' "$$log" | cut -c 1-160); \
		printf 'FAIL  %6s s  %-42s %s\n' "$$seconds" "$$run" "$$reason"; \
	fi; \
done <<< "$$$(1)"; \
total=$$(awk -v a=$$total_start -v b=$$(date +%s%N) 'BEGIN { printf "%.1f", (b - a) / 1e9 }'); \
echo "$(2): $$passed passed, $$failed failed, $$total s"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

.PHONY: sim-top sim-top-long sim-top-one sim-top-build

## sim-top-build   build the top-level testbench with Verilator
sim-top-build: $(TOP_SIM_EXE)

$(TOP_SIM_EXE): $(TOP_SIM_SOURCES) mk/sim.mk
	@$(call SIM_SOURCE_CHECK,sim-top)
	@[ -e $(SIM_ROOT)rtl/top/fulnek.sv ] || { echo "sim-top: $(SIM_ROOT)rtl/top/fulnek.sv is missing"; exit 1; }
	@[ -n "$(PDK_ROOT)" ] || { echo "sim-top: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(TOP_SIM_DIR)
	$(TOP_SIM_VERILATOR) $(TOP_SIM_SOURCES) > $(TOP_SIM_DIR)/build.log 2>&1 \
		|| { tail -n 40 $(TOP_SIM_DIR)/build.log; exit 1; }

## sim-top         build and run every top-level run, one summary line each
sim-top: $(TOP_SIM_EXE)
	@$(call TOP_SIM_EACH,TOP_SIM_RUNS,sim-top)

## sim-top-long    long top-level runs for sign-off (1920x1088, more seeds)
sim-top-long: $(TOP_SIM_EXE)
	@$(call TOP_SIM_EACH,TOP_SIM_LONG_RUNS,sim-top-long)

## sim-top-one     one top-level run with its log on the console, e.g. RUN='+test=apb'
sim-top-one: $(TOP_SIM_EXE)
	@[ -n "$(RUN)" ] || { echo "sim-top-one: give RUN='+test=NAME ...'"; exit 1; }
	@log="$(TOP_SIM_DIR)/one.log"; \
	$(TOP_SIM_EXE) $(RUN) +period_ns=$(TOP_SIM_PERIOD) 2>&1 | tee "$$log"; \
	code=$${PIPESTATUS[0]}; \
	$(TOP_SIM_JUDGE); \
	[ $$code -eq 0 ] || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Checks inside the design
# ------------------------------------------------------------------

# The top bench with checks bound inside the design, which the sign-off
# command's bench may not reach. The output packers write no all-zero
# word to their SRAMs (doc/plan.rst, section 3.1), and a stream reads a
# parent word again only after its next slice start (section 5.3). The
# fault build takes the packer with the zero flag of word slot 3 never
# set and the neighbour store with its parent tag compare stuck at 1,
# the changes of the sign-off command's top mutant 108 and lane mutant 92
# (runs/M1.rst).
INTERNAL_SIM_DIR         := $(SIM_BUILD)/sim_internal
INTERNAL_SIM_EXE         := $(INTERNAL_SIM_DIR)/obj/fulnek_tb
INTERNAL_SIM_SOURCES     := $(TOP_SIM_SOURCES) $(SIM_ROOT)tb/fulnek_tb_zero_write.sv $(SIM_ROOT)tb/fulnek_tb_parent_read.sv
INTERNAL_FAULT_DIR       := $(SIM_BUILD)/sim_internal_fault
INTERNAL_FAULT_EXE       := $(INTERNAL_FAULT_DIR)/obj/fulnek_tb
INTERNAL_FAULT_PACKER    := $(INTERNAL_FAULT_DIR)/rtl/fulnek_packer.sv
INTERNAL_FAULT_NEIGHBOUR := $(INTERNAL_FAULT_DIR)/rtl/fulnek_lane_neighbour.sv
INTERNAL_FAULT_SOURCES   := $(patsubst $(SIM_ROOT)rtl/top/fulnek_packer.sv,$(INTERNAL_FAULT_PACKER), \
                              $(patsubst $(SIM_ROOT)rtl/lane/fulnek_lane_neighbour.sv,$(INTERNAL_FAULT_NEIGHBOUR),$(INTERNAL_SIM_SOURCES)))

INTERNAL_SIM_VERILATOR = verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	-j $(TOP_SIM_THREADS) --threads 1 --top-module fulnek_tb -Mdir $(1)/obj -o fulnek_tb

# The checks' summary lines of one log: $(1) tag, $(2) count wanted,
# $(3) pattern of a line that passes
INTERNAL_ZERO_PASS   := [1-9][0-9]* writes, 0 all-zero
INTERNAL_PARENT_PASS := [1-9][0-9]* reads, 0 repeated

define INTERNAL_SIM_COUNT
[ $$(grep -c '^CHECK $(1) ' $$log) -eq $(2) ] && [ $$(grep -c -E '^CHECK $(1) .*: $(3)$$' $$log) -eq $(2) ]
endef

.PHONY: sim-top-internal sim-top-internal-fault

$(INTERNAL_SIM_EXE): $(INTERNAL_SIM_SOURCES) mk/sim.mk
	@$(call SIM_SOURCE_CHECK,sim-top-internal)
	@[ -n "$(PDK_ROOT)" ] || { echo "sim-top-internal: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(INTERNAL_SIM_DIR)
	@echo "verilator: building $@"
	@$(call INTERNAL_SIM_VERILATOR,$(INTERNAL_SIM_DIR)) $(INTERNAL_SIM_SOURCES) > $(INTERNAL_SIM_DIR)/build.log 2>&1 \
		|| { tail -n 40 $(INTERNAL_SIM_DIR)/build.log; exit 1; }

## sim-top-internal  the top runs with checks inside the design (packer writes, parent reads)
sim-top-internal: $(INTERNAL_SIM_EXE)
	@$(call TOP_SIM_EACH,TOP_SIM_RUNS,sim-top-internal,$(INTERNAL_SIM_EXE),$(INTERNAL_SIM_DIR))
	@log=$(INTERNAL_SIM_DIR)/test=workload.log; \
	grep '^CHECK ' $$log; \
	$(call INTERNAL_SIM_COUNT,zero-write,2,$(INTERNAL_ZERO_PASS)) \
	    && $(call INTERNAL_SIM_COUNT,parent-read,8,$(INTERNAL_PARENT_PASS)) \
	    || { echo "sim-top-internal: FAIL, the workload run did not check two packers and eight streams at work"; exit 1; }

$(INTERNAL_FAULT_PACKER): $(SIM_ROOT)rtl/top/fulnek_packer.sv mk/sim.mk
	@mkdir -p $(@D)
	@sed -e "s/asm_zero\[j\]  <= 1'b1;/asm_zero[j]  <= (j != 3);/" \
	    -e 's/asm_zero\[j\]  <= ((asm_count/asm_zero[j]  <= (j != 3) \&\& ((asm_count/' $< > $@
	@[ $$(diff $< $@ | grep -c '^>') -eq 2 ] \
	    || { echo "sim-top-internal-fault: the fault could not be placed in fulnek_packer.sv"; rm -f $@; exit 1; }

$(INTERNAL_FAULT_NEIGHBOUR): $(SIM_ROOT)rtl/lane/fulnek_lane_neighbour.sv mk/sim.mk
	@mkdir -p $(@D)
	@sed -e 's/(parent_bit\[13:6\] != parent_tag)/1'"'"'b1/' $< > $@
	@[ $$(diff $< $@ | grep -c '^>') -eq 1 ] \
	    || { echo "sim-top-internal-fault: the fault could not be placed in fulnek_lane_neighbour.sv"; rm -f $@; exit 1; }

$(INTERNAL_FAULT_EXE): $(INTERNAL_FAULT_SOURCES) mk/sim.mk
	@[ -n "$(PDK_ROOT)" ] || { echo "sim-top-internal-fault: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(INTERNAL_FAULT_DIR)
	@echo "verilator: building $@"
	@$(call INTERNAL_SIM_VERILATOR,$(INTERNAL_FAULT_DIR)) $(INTERNAL_FAULT_SOURCES) \
	    > $(INTERNAL_FAULT_DIR)/build.log 2>&1 || { tail -n 40 $(INTERNAL_FAULT_DIR)/build.log; exit 1; }

# Both faults leave every value at the ports as it was, so the bench's
# own checks pass the run and only the internal checks may fail it
## sim-top-internal-fault  the checks must catch all-zero packer writes and repeated parent reads
sim-top-internal-fault: $(INTERNAL_FAULT_EXE)
	@log=$(INTERNAL_FAULT_DIR)/test=workload.log; \
	$(INTERNAL_FAULT_EXE) +test=workload +period_ns=$(TOP_SIM_PERIOD) > $$log 2>&1; \
	grep -m 1 'BENCH FAIL: all-zero' $$log; grep -m 1 'BENCH FAIL: parent word' $$log; grep '^CHECK ' $$log; \
	failures=$$(grep -c 'BENCH FAIL' $$log); \
	zero=$$(grep -c 'BENCH FAIL: all-zero word written' $$log); \
	parent=$$(grep -c 'BENCH FAIL: parent word .* read again' $$log); \
	if [ $$zero -gt 0 ] && [ $$parent -gt 0 ] && [ $$failures -eq $$((zero + parent)) ] && grep -q '^BENCH PASS$$' $$log; then \
	    echo "sim-top-internal-fault: PASS, both faults were caught, and the bench alone passed the run"; \
	else echo "sim-top-internal-fault: FAIL, the faults were not caught alone, see $$log"; exit 1; fi

# ------------------------------------------------------------------
# Write slave that waits for WVALID
# ------------------------------------------------------------------

# Run data_first on a copy of the write master whose WVALID also waits for
# a count of accepted addresses, the gating that AXI4 forbids. Its slave
# raises AWREADY only with WVALID, so the first burst hangs and the bench's
# write watchdog must stop the run.
AWREADY_FAULT_DIR     := $(SIM_BUILD)/sim_awready_fault
AWREADY_FAULT_EXE     := $(AWREADY_FAULT_DIR)/obj/fulnek_tb
AWREADY_FAULT_WRITE   := $(AWREADY_FAULT_DIR)/rtl/fulnek_axi_write.sv
AWREADY_FAULT_SOURCES := $(patsubst $(SIM_ROOT)rtl/top/fulnek_axi_write.sv,$(AWREADY_FAULT_WRITE),$(TOP_SIM_SOURCES))
AWREADY_FAULT_SAYS    := BENCH FAIL: watchdog: no write handshake for 2000 clk cycles

.PHONY: sim-top-awready-fault

$(AWREADY_FAULT_WRITE): $(SIM_ROOT)rtl/top/fulnek_axi_write.sv mk/sim.mk
	@mkdir -p $(@D)
	@sed -e "s/^    logic        w_handshake;/&\n    logic [4:0]  w_allowed;/" \
	    -e "s/^    assign m_axi_wvalid = fifo_count != '0;/    assign m_axi_wvalid = (fifo_count != '0) \&\& (w_allowed != '0);/" \
	    -e "s/^            reserved   <= '0;/&\n            w_allowed  <= '0;/" \
	    -e "s/^            reserved   <= reserved + 3'(beat_issue) - 3'(w_handshake);/&\n            w_allowed  <= w_allowed\n                + 5'(m_axi_awvalid \&\& m_axi_awready)\n                - 5'(w_handshake \&\& m_axi_wlast);/" \
	    $< > $@
	@[ $$(diff $< $@ | grep -c '^>') -eq 6 ] && [ $$(diff $< $@ | grep -c '^<') -eq 1 ] \
	    || { echo "sim-top-awready-fault: the fault could not be placed in fulnek_axi_write.sv"; rm -f $@; exit 1; }

$(AWREADY_FAULT_EXE): $(AWREADY_FAULT_SOURCES) mk/sim.mk
	@[ -n "$(PDK_ROOT)" ] || { echo "sim-top-awready-fault: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(AWREADY_FAULT_DIR)
	@echo "verilator: building $@"
	@$(call INTERNAL_SIM_VERILATOR,$(AWREADY_FAULT_DIR)) $(AWREADY_FAULT_SOURCES) \
	    > $(AWREADY_FAULT_DIR)/build.log 2>&1 || { tail -n 40 $(AWREADY_FAULT_DIR)/build.log; exit 1; }

## sim-top-awready-fault  the run data_first must stop on its write watchdog when WVALID waits for AWREADY
sim-top-awready-fault: $(AWREADY_FAULT_EXE)
	@log=$(AWREADY_FAULT_DIR)/test=data_first.log; \
	$(AWREADY_FAULT_EXE) +test=data_first +period_ns=$(TOP_SIM_PERIOD) > $$log 2>&1; \
	$(TOP_SIM_JUDGE); \
	first=$$(grep -m 1 'BENCH FAIL' $$log); \
	echo "$$first"; \
	case "$$first" in \
	    "$(AWREADY_FAULT_SAYS)"*) caught=1 ;; \
	    *) caught=0 ;; \
	esac; \
	if [ $$status -ne 0 ] && [ $$caught -eq 1 ]; then \
	    echo "sim-top-awready-fault: PASS, the run stopped on its write watchdog"; \
	else echo "sim-top-awready-fault: FAIL, the run did not stop on its write watchdog, see $$log"; exit 1; fi
