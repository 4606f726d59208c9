# ==================================================================
# ci.mk
# Checks run by continuous integration
# ==================================================================

CI_OUT := $(BUILD)/ci

# Sign-off checks that need only the sources
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# Thread shares on the 15-core CI machine. The top's mutants set the length
# of CI, so its function job takes the threads that the lane jobs and the
# flow leave.
CI_JOBS              := 4
CI_THREADS           := 3
CI_TOP_THREADS       := 8
TOP_FUNCTION_THREADS ?= $(THREADS)

.PHONY: ci ci-lock ci-function-lane ci-function-top ci-early-lane ci-early-top

## ci                every check of a landing (the README's test command)
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-checks \
		THREADS=$(CI_THREADS) FLOW_THREADS=$(CI_THREADS) TOP_FUNCTION_THREADS=$(CI_TOP_THREADS)
	@echo "CI: all checks passed"

.PHONY: ci-checks
ci-checks: ci-lock test-model ci-function-lane ci-function-top sim-top-internal sim-top-internal-fault sim-top-awready-fault \
           ci-lane-gpl check-floorplan check-floorplan-fault ci-early-lane ci-early-top antenna-gds-fault

## ci-lock           the locked limits are unchanged
ci-lock:
	signoff lock

## ci-function-lane  lane design, bench and mutants by signoff
ci-function-lane:
	signoff run signoff/fulnek_lane.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI_OUT)/lane-function

## ci-function-top   top design, bench and mutants by signoff
ci-function-top:
	signoff run signoff/fulnek.toml --only $(CI_FUNCTION_CHECKS) -j $(TOP_FUNCTION_THREADS) --out $(CI_OUT)/top-function

## ci-early-lane     lane constraints on the placed database
ci-early-lane: ci-lane-gpl
	signoff run signoff/fulnek_lane.toml --early $(LANE_EARLY_DB) -j $(THREADS) --out $(CI_OUT)/lane-early

## ci-early-top      top constraints on the synthesized netlist
ci-early-top: top-synth
	signoff run signoff/fulnek.toml --early $(TOP_EARLY_NETLIST) -j $(THREADS) --out $(CI_OUT)/top-early
