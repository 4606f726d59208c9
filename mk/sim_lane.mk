# ==================================================================
# sim_lane.mk
# Lane testbench build and runs under Verilator
# ==================================================================

LANE_SIM_DIR     := $(BUILD)/sim_lane
LANE_SIM_EXE     := $(LANE_SIM_DIR)/obj/fulnek_lane_tb
LANE_SIM_THREADS := 2
LANE_SIM_PERIOD  := 8.62
LANE_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Sources
LANE_RTL ?= $(sort $(wildcard rtl/lane/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/lane/*.sv)))
LANE_SIM_SOURCES := \
	$(LANE_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(LANE_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(LANE_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	tb/models/sg13g2_slgcp_1.v \
	$(sort $(wildcard rtl/common/*.sv)) \
	$(LANE_RTL) \
	tb/lane/fulnek_lane_tb_monitor.sv \
	tb/lane/fulnek_lane_tb.sv

# Runs, one line each; the clock period is appended to every run
define LANE_SIM_RUNS
+case=lane_basic +seed=1 +figure=1
+case=lane_edges +seed=2
+case=lane_narrow +seed=3
+case=lane_parent +seed=4
+case=lane_short +seed=5 +tail_noise=1
+case=lane_wide +seed=6 +tail_noise=1
+case=lane_max +seed=7 +tail_noise=1
+case=lane_narrow +seed=8 +stall=50 +holds=1 +tail_noise=1 +late_tail=1 +extra_words=3
+case=lane_dense +seed=11 +stall=30 +tail_noise=1 +late_tail=1 +extra_words=2
+case=lane_basic +seed=9 +resets=3 +tail_noise=1
+case=lane_odd +seed=12 +tail_noise=1
+case=lane_edges +seed=10 +together=1
endef
export LANE_SIM_RUNS

# Extra build options and run arguments, built in a folder of their own, e.g.
# random start values of every register and SRAM word:
#   make sim-lane LANE_SIM_DIR=build/sim_lane_random LANE_SIM_FLAGS='--x-initial unique'
#        LANE_SIM_ARGS='+verilator+rand+reset+2 +verilator+seed+7'
LANE_SIM_FLAGS ?=
LANE_SIM_ARGS  ?=

LANE_SIM_VERILATOR := verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	-j $(LANE_SIM_THREADS) --top-module fulnek_lane_tb -Mdir $(LANE_SIM_DIR)/obj -o fulnek_lane_tb \
	$(LANE_SIM_FLAGS)

# Judge one run from its log: last line BENCH PASS before the simulator's own
# closing report, and no failure or simulator error anywhere
define LANE_SIM_JUDGE
status=0; \
[ "$$(grep -v -E '^- |^FIGURE |^\s*$$' "$$log" | tail -n 1)" = "BENCH PASS" ] || status=1; \
! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$$log" || status=1
endef

.PHONY: sim-lane sim-lane-one sim-lane-build

## sim-lane-build  build the lane testbench with Verilator
sim-lane-build: $(LANE_SIM_EXE)

$(LANE_SIM_EXE): $(LANE_SIM_SOURCES) mk/sim_lane.mk
	@[ -n "$(LANE_RTL)" ] || { echo "sim-lane: no lane RTL under rtl/lane"; exit 1; }
	@[ -n "$(PDK_ROOT)" ] || { echo "sim-lane: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(LANE_SIM_DIR)
	$(LANE_SIM_VERILATOR) $(LANE_SIM_SOURCES) > $(LANE_SIM_DIR)/build.log 2>&1 \
		|| { tail -n 40 $(LANE_SIM_DIR)/build.log; exit 1; }

## sim-lane        build and run every lane testbench run, one summary line each
sim-lane: $(LANE_SIM_EXE)
	@passed=0; failed=0; \
	while read -r run; do \
		[ -n "$$run" ] || continue; \
		name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); \
		log="$(LANE_SIM_DIR)/$$name.log"; \
		start=$$(date +%s%N); \
		$(LANE_SIM_EXE) $$run $(LANE_SIM_ARGS) +period_ns=$(LANE_SIM_PERIOD) > "$$log" 2>&1; \
		code=$$?; \
		seconds=$$(awk -v a=$$start -v b=$$(date +%s%N) 'BEGIN { printf "%.2f", (b - a) / 1e9 }'); \
		$(LANE_SIM_JUDGE); \
		[ $$code -eq 0 ] || status=1; \
		figure=$$(grep -h '^FIGURE lane_' "$$log" | tr '\n' ' '); \
		if [ $$status -eq 0 ]; then \
			passed=$$((passed + 1)); \
			printf 'PASS  %6s s  %s  %s\n' "$$seconds" "$$run" "$$figure"; \
		else \
			failed=$$((failed + 1)); \
			printf 'FAIL  %6s s  %s  (%s)\n' "$$seconds" "$$run" "$$log"; \
		fi; \
	done <<< "$$LANE_SIM_RUNS"; \
	echo "sim-lane: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

## sim-lane-one    one lane run with its log on the console, e.g. RUN='+case=lane_basic +seed=1'
sim-lane-one: $(LANE_SIM_EXE)
	@[ -n "$(RUN)" ] || { echo "sim-lane-one: give RUN='+case=NAME ...'"; exit 1; }
	@log="$(LANE_SIM_DIR)/one.log"; \
	$(LANE_SIM_EXE) $(RUN) $(LANE_SIM_ARGS) +period_ns=$(LANE_SIM_PERIOD) 2>&1 | tee "$$log"; \
	code=$${PIPESTATUS[0]}; \
	$(LANE_SIM_JUDGE); \
	[ $$code -eq 0 ] || status=1; \
	exit $$status
