# ==================================================================
# ci.mk
# Checks run by continuous integration
# ==================================================================

CI_OUT := $(BUILD)/ci

# Sign-off checks that need only the sources
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# Thread shares on the 15-core CI machine. The mutants of the top and of
# ECO 1's patched top set the length of CI, so their two function jobs run
# side by side on the threads that the lane jobs and the flow leave (ECO 1's
# job took 10.5 min at 6 threads).
CI_JOBS               := 5
CI_THREADS            := 3
CI_TOP_THREADS        := 5
CI_ECO1_THREADS       := 5
TOP_FUNCTION_THREADS  ?= $(THREADS)
ECO1_FUNCTION_THREADS ?= $(THREADS)

.PHONY: ci ci-lock ci-function-lane ci-function-top ci-function-eco1 ci-early-lane ci-early-top

## ci                every check of a landing (the README's test command)
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-checks \
		THREADS=$(CI_THREADS) FLOW_THREADS=$(CI_THREADS) TOP_FUNCTION_THREADS=$(CI_TOP_THREADS) \
		ECO1_FUNCTION_THREADS=$(CI_ECO1_THREADS)
	@echo "CI: all checks passed"

.PHONY: ci-checks
ci-checks: ci-lock test-model ci-function-lane ci-function-top ci-function-eco1 eco1-bench-fault \
           sim-top-internal sim-top-internal-fault \
           ci-lane-gpl check-floorplan check-floorplan-fault ci-early-lane ci-early-top

## ci-lock           the locked limits are unchanged
ci-lock:
	signoff lock

## ci-function-lane  lane design, bench and mutants by signoff
ci-function-lane:
	signoff run signoff/fulnek_lane.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI_OUT)/lane-function

## ci-function-top   top design, bench and mutants by signoff
ci-function-top:
	signoff run signoff/fulnek.toml --only $(CI_FUNCTION_CHECKS) -j $(TOP_FUNCTION_THREADS) --out $(CI_OUT)/top-function

## ci-function-eco1  ECO 1's bench, coverage and mutants on its patched copy
ci-function-eco1: eco1-sources
	signoff run signoff/fulnek_eco1.toml --only $(CI_FUNCTION_CHECKS) -j $(ECO1_FUNCTION_THREADS) --out $(CI_OUT)/eco1-function

## ci-early-lane     lane constraints on the placed database
ci-early-lane: ci-lane-gpl
	signoff run signoff/fulnek_lane.toml --early $(LANE_EARLY_DB) -j $(THREADS) --out $(CI_OUT)/lane-early

## ci-early-top      top constraints on the synthesized netlist
ci-early-top: top-synth
	signoff run signoff/fulnek.toml --early $(TOP_EARLY_NETLIST) -j $(THREADS) --out $(CI_OUT)/top-early
