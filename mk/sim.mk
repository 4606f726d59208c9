# ==================================================================
# sim.mk
# Top-level testbench build and runs under Verilator
# ==================================================================

TOP_SIM_DIR     := $(BUILD)/sim_top
TOP_SIM_EXE     := $(TOP_SIM_DIR)/obj/fulnek_tb
TOP_SIM_THREADS := 2
TOP_SIM_PERIOD  := 8.62
TOP_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Sources; packages go ahead of the modules that import them
TOP_RTL_ALL := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
TOP_RTL     ?= $(filter %_pkg.sv,$(TOP_RTL_ALL)) $(filter-out %_pkg.sv,$(TOP_RTL_ALL))
TOP_SIM_SOURCES := \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(TOP_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	tb/models/sg13g2_slgcp_1.v \
	$(TOP_RTL) \
	tb/fulnek_tb_axi_memory.sv \
	tb/fulnek_tb_axi_check.sv \
	tb/fulnek_tb_apb.sv \
	tb/fulnek_tb_apb_check.sv \
	tb/fulnek_tb_done_check.sv \
	tb/fulnek_tb.sv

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
# closing report, and no failure or simulator error anywhere
define TOP_SIM_JUDGE
status=0; \
[ "$$(grep -v -E '^- |^FIGURE |^\s*$$' "$$log" | tail -n 1)" = "BENCH PASS" ] || status=1; \
! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|\$$readmem file not found' "$$log" || status=1
endef

# Run every line of the exported list $(1) and print one summary line each
define TOP_SIM_EACH
passed=0; failed=0; total_start=$$(date +%s%N); \
while read -r run; do \
	[ -n "$$run" ] || continue; \
	name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); \
	log="$(TOP_SIM_DIR)/$$name.log"; \
	start=$$(date +%s%N); \
	$(TOP_SIM_EXE) $$run +period_ns=$(TOP_SIM_PERIOD) > "$$log" 2>&1; \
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
	@[ -e rtl/top/fulnek.sv ] || { echo "sim-top: rtl/top/fulnek.sv is missing"; exit 1; }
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
