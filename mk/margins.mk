# ==================================================================
# margins.mk
# Recorded stage margins of both levels
# ==================================================================

MARGINS_WORK       := $(BUILD)/own-signoff/margins
STAGE_MARGINS_LANE ?= $(LANE_WORK)/reports/$(PLATFORM_ID)/fulnek_lane/$(LANE_RUN)/stage_margins.csv
STAGE_MARGINS_TOP  ?= $(TOP_WORK)/reports/$(PLATFORM_ID)/fulnek/$(TOP_RUN)/stage_margins.csv

STAGE_MARGINS = $(PYTHON) flow/techsetup/stage_margins.py --techsetup flow/techsetup \
	--level lane $(STAGE_MARGINS_LANE) --level top $(STAGE_MARGINS_TOP)

.PHONY: stage-margins stage-margins-fault

## stage-margins       each level's recorded stage slack against the stage margins
stage-margins:
	@$(STAGE_MARGINS)

## stage-margins-fault the margin check must miss a lane row set 10 ps below its margin
stage-margins-fault:
	@mkdir -p $(MARGINS_WORK)
	@log=$(MARGINS_WORK)/fault.log; status=0; \
	$(STAGE_MARGINS) --fault lane cts slow --work $(MARGINS_WORK)/fault > $$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status -eq 2 ] && grep -q -E '^MARGIN lane +cts +slow .* MISS$$' $$log \
	    && grep -q -E '^stage-margins: FAIL, .*lane cts slow' $$log; \
	then echo "stage-margins-fault: PASS, the lane's clock-tree row was caught"; \
	else echo "stage-margins-fault: FAIL, the spoilt row was not caught as a miss"; exit 1; fi
