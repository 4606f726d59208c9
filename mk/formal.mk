# ==================================================================
# formal.mk
# Proofs behind equivalent mutants
# ==================================================================

FORMAL_DIR := $(BUILD)/formal

.PHONY: formal-mutants

## formal-mutants    prove the multiplier digit 8 mutant equivalent for a normalized range
formal-mutants:
	@mkdir -p $(FORMAL_DIR)
	sed -e 's/module fulnek_lane_multiplier/module multiplier_digit8_forced/' \
		-e "s/((digit_one\[i\] & probability_shifted/((((i == 8) ? 1'b1 : digit_one[i]) \& probability_shifted/" \
		rtl/lane/fulnek_lane_multiplier.sv > $(FORMAL_DIR)/multiplier_digit8_forced.sv
	@grep -q 'i == 8' $(FORMAL_DIR)/multiplier_digit8_forced.sv \
		|| { echo "formal-mutants: the digit 8 line of the multiplier was not found"; exit 1; }

	# Fault run: without the range condition the forced digit must change the product
	yosys -q -l $(FORMAL_DIR)/multiplier_fault.log -p "read_slang rtl/lane/fulnek_lane_multiplier.sv \
		$(FORMAL_DIR)/multiplier_digit8_forced.sv tb/formal/multiplier_normalized.sv --top multiplier_normalized; \
		proc; flatten; opt; sat -prove same 1 -show-inputs" > /dev/null 2>&1; \
	grep -q 'SAT proof finished - model found: FAIL' $(FORMAL_DIR)/multiplier_fault.log \
		|| { echo "formal-mutants: fault run found no difference, so the proof below would prove nothing"; exit 1; }

	# Proof: equal whenever range[15] is set or the probability is 0
	yosys -q -l $(FORMAL_DIR)/multiplier_proof.log -p "read_slang rtl/lane/fulnek_lane_multiplier.sv \
		$(FORMAL_DIR)/multiplier_digit8_forced.sv tb/formal/multiplier_normalized.sv --top multiplier_normalized; \
		proc; flatten; opt; sat -prove holds 1 -verify"
	@grep -q 'SAT proof finished - no model found: SUCCESS' $(FORMAL_DIR)/multiplier_proof.log \
		|| { echo "formal-mutants: proof did not finish with SUCCESS"; exit 1; }
	@echo "formal-mutants: multiplier digit 8 proved equal for range[15] = 1 or probability 0"
