# ==================================================================
# formal.mk
# Proofs behind equivalent mutants
# ==================================================================

FORMAL_DIR := $(BUILD)/formal

.PHONY: formal-mutants

## formal-mutants    prove four mutants equivalent: multiplier digit 8, early left clip, input entry 7, luma index reset
formal-mutants: formal-multiplier formal-left-clip formal-entry7 formal-qindex

.PHONY: formal-multiplier formal-left-clip formal-entry7 formal-qindex

formal-multiplier:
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
	@echo "formal-multiplier: PASS, digit 8 proved not to change the product for range[15] = 1 or probability 0"

# Debinarization with stream 0's left clip also loaded between its ticks
LEFT_CLIP_DIR := $(FORMAL_DIR)/left_clip

formal-left-clip:
	@rm -rf $(LEFT_CLIP_DIR)
	@mkdir -p $(LEFT_CLIP_DIR)
	cp rtl/lane/fulnek_lane_pkg.sv rtl/lane/fulnek_lane_debinarizer.sv \
		tb/formal/debinarizer_left_clip.sv tb/formal/debinarizer_left_clip.sby $(LEFT_CLIP_DIR)
	perl -0pe 's/module fulnek_lane_debinarizer/module debinarizer_left_clip_early/; \
		s/( {8}end\n {4}end\n\nendmodule)/        end else if (complete) begin\n            left_clip <= completed_clip;\n$$1/' \
		rtl/lane/fulnek_lane_debinarizer.sv > $(LEFT_CLIP_DIR)/debinarizer_left_clip_early.sv
	@grep -q 'end else if (complete) begin' $(LEFT_CLIP_DIR)/debinarizer_left_clip_early.sv \
		|| { echo "formal-left-clip: the end of the state register block was not found"; exit 1; }

	# Fault run: a bin outside the stream's tick must break the equivalence
	cd $(LEFT_CLIP_DIR) && sby -f debinarizer_left_clip.sby fault > fault.log 2>&1; \
	grep -q 'DONE (FAIL' fault.log \
		|| { echo "formal-left-clip: fault run did not fail, so the proof below would prove nothing"; exit 1; }

	# Proof by k-induction
	cd $(LEFT_CLIP_DIR) && sby -f debinarizer_left_clip.sby proof > proof.log 2>&1; \
	grep -q 'DONE (PASS' proof.log \
		|| { tail -n 20 $(LEFT_CLIP_DIR)/proof.log; echo "formal-left-clip: proof failed"; exit 1; }
	@echo "formal-left-clip: PASS, the early left clip proved to change no output or other register"

# Stream input with entry 7 loaded on every pop. The clock gates' latches
# are kept, so the proof runs with multiclock on.
ENTRY7_DIR := $(FORMAL_DIR)/entry7

formal-entry7:
	@rm -rf $(ENTRY7_DIR)
	@mkdir -p $(ENTRY7_DIR)
	cp tb/models/sg13g2_slgcp_1.v rtl/common/fulnek_clock_gate.sv rtl/lane/fulnek_lane_stream_input.sv \
		tb/formal/stream_input_entry7.sv tb/formal/stream_input_entry7.sby $(ENTRY7_DIR)
	perl -0pe "s/module fulnek_lane_stream_input/module stream_input_entry7_pop/; \
		s/assign shift_here = pop & \(count > 4'\(i \+ 1\)\);/assign shift_here = pop & ((i == DEPTH - 1) ? (count <= 4'(i + 1)) : (count > 4'(i + 1)));/" \
		rtl/lane/fulnek_lane_stream_input.sv > $(ENTRY7_DIR)/stream_input_entry7_pop.sv
	@grep -q 'i == DEPTH - 1' $(ENTRY7_DIR)/stream_input_entry7_pop.sv \
		|| { echo "formal-entry7: the shift enable of the entries was not found"; exit 1; }

	# Fault run: entry 7 differs once it is empty
	cd $(ENTRY7_DIR) && sby -f stream_input_entry7.sby fault > fault.log 2>&1; \
	grep -q 'DONE (FAIL' fault.log \
		|| { echo "formal-entry7: fault run did not fail, so the proof below would prove nothing"; exit 1; }

	# Proof by k-induction
	cd $(ENTRY7_DIR) && sby -f stream_input_entry7.sby proof > proof.log 2>&1; \
	grep -q 'DONE (PASS' proof.log \
		|| { tail -n 20 $(ENTRY7_DIR)/proof.log; echo "formal-entry7: proof failed"; exit 1; }
	@echo "formal-entry7: PASS, input entry 7 loaded on every pop proved to change no output"

# Stream input whose luma quantizer index keeps its value through a reset
QINDEX_DIR := $(FORMAL_DIR)/qindex

formal-qindex:
	@rm -rf $(QINDEX_DIR)
	@mkdir -p $(QINDEX_DIR)
	cp tb/models/sg13g2_slgcp_1.v rtl/common/fulnek_clock_gate.sv rtl/lane/fulnek_lane_stream_input.sv \
		tb/formal/stream_input_qindex.sv tb/formal/stream_input_qindex.sby $(QINDEX_DIR)
	perl -0pe "s/module fulnek_lane_stream_input/module stream_input_qindex_kept/; \
		s/(header_pending <= 1'b0;\n) {12}qindex_luma    <= '0;\n/\$$1/" \
		rtl/lane/fulnek_lane_stream_input.sv > $(QINDEX_DIR)/stream_input_qindex_kept.sv
	@[ $$(grep -c "qindex_luma    <= '0;" $(QINDEX_DIR)/stream_input_qindex_kept.sv) -eq 1 ] \
		|| { echo "formal-qindex: the reset of qindex_luma was not found"; exit 1; }

	# Fault run: the index differs before the first slice command
	cd $(QINDEX_DIR) && sby -f stream_input_qindex.sby fault > fault.log 2>&1; \
	grep -q 'DONE (FAIL' fault.log \
		|| { echo "formal-qindex: fault run did not fail, so the proof below would prove nothing"; exit 1; }

	# Proof by k-induction
	cd $(QINDEX_DIR) && sby -f stream_input_qindex.sby proof > proof.log 2>&1; \
	grep -q 'DONE (PASS' proof.log \
		|| { tail -n 20 $(QINDEX_DIR)/proof.log; echo "formal-qindex: proof failed"; exit 1; }
	@echo "formal-qindex: PASS, the luma index without reset proved equal from the first slice command on"
