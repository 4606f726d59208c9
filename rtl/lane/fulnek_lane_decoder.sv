// ==================================================================
// fulnek_lane_decoder.sv
// Two-stage arithmetic decoder shared by both streams
// ==================================================================

module fulnek_lane_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic        phase,
    input  logic        issue_init,
    input  logic [15:0] init_value,
    input  logic [11:0] issue_bits,
    input  logic [16:0] next_context_zero,
    input  logic [16:0] next_context_one,

    output logic [1:0]  result_bin,
    output logic [3:0]  result_shift
);

    // Stream slots
    // The stream in stage 1 is phase and the one in stage 2 is ~phase.
    // Each stream's interval state circulates through the two stage
    // registers, so neither stage selects between streams' registers.
    // The bank read selects have their own copies of the slot, one per
    // stream, to keep the phase register out of the probability read.
    logic read_stream0;
    logic read_stream1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= 1'b0;
            read_stream0 <= 1'b1;
            read_stream1 <= 1'b0;
        end else begin
            phase        <= ~phase;
            read_stream0 <= ~read_stream0;
            read_stream1 <= ~read_stream1;
        end
    end

    // ==============================================================
    // Stage 1: probability read and product
    // ==============================================================

    logic [15:0] stage1_range;
    logic [15:0] stage1_code;
    logic [16:0] stage1_context;
    logic [15:0] probability_stream0;
    logic [15:0] probability_stream1;
    logic [15:0] probability;
    logic [31:0] product_sum;
    logic [31:0] product_carry;

    logic [15:0] stage2_range;
    logic [15:0] stage2_code;
    logic [16:0] stage2_context;
    logic [16:0] stage2_next_zero;
    logic [16:0] stage2_next_one;
    logic [15:0] stage2_probability_zero;
    logic [15:0] stage2_probability_one;
    logic [15:0] probability_zero;
    logic [15:0] probability_one;
    logic [31:0] stage2_sum;
    logic [31:0] stage2_carry;
    logic [11:0] stage2_bits;

    logic        bin;
    logic [15:0] range_next;
    logic [15:0] code_next;
    logic [3:0]  shift;
    logic [15:0] probability_next;

    // Context banks
    fulnek_lane_context_bank u_bank0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .clear        (issue_init & ~phase),
        .write_select (stage2_context & {17{phase}}),
        .write_data   (probability_next),
        .read_select  (stage1_context & {17{read_stream0}}),
        .read_data    (probability_stream0)
    );

    fulnek_lane_context_bank u_bank1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .clear        (issue_init & phase),
        .write_select (stage2_context & {17{~phase}}),
        .write_data   (probability_next),
        .read_select  (stage1_context & {17{read_stream1}}),
        .read_data    (probability_stream1)
    );

    assign probability = probability_stream0 | probability_stream1;

    fulnek_lane_multiplier u_multiplier (
        .range_value   (stage1_range),
        .probability   (probability),
        .product_sum   (product_sum),
        .product_carry (product_carry)
    );

    // Both adaptations, so that stage 2 only selects
    assign probability_zero = probability + {5'd0, 11'((~probability + 16'd1) >> 5)};
    assign probability_one  = probability - {5'd0, probability[15:5]};

    // Stage 1 to stage 2 register
    // A slice start loads the interval here and passes a zero product,
    // so stage 2 keeps it unchanged.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_range       <= '0;
            stage2_code        <= '0;
            stage2_context     <= '0;
            stage2_next_zero   <= '0;
            stage2_next_one    <= '0;
            stage2_probability_zero <= '0;
            stage2_probability_one  <= '0;
            stage2_sum         <= '0;
            stage2_carry       <= '0;
            stage2_bits        <= '0;
        end else begin
            stage2_range       <= issue_init ? 16'hFFFF : stage1_range;
            stage2_code        <= issue_init ? init_value : stage1_code;
            stage2_context     <= stage1_context;
            stage2_next_zero   <= next_context_zero;
            stage2_next_one    <= next_context_one;
            stage2_probability_zero <= probability_zero;
            stage2_probability_one  <= probability_one;
            stage2_sum         <= product_sum;
            stage2_carry       <= product_carry;
            stage2_bits        <= issue_bits;
        end
    end

    // ==============================================================
    // Stage 2: compare, renormalization and adaptation
    // ==============================================================

    fulnek_lane_interval u_interval (
        .product_sum      (stage2_sum),
        .product_carry    (stage2_carry),
        .range_value      (stage2_range),
        .code_value       (stage2_code),
        .stream_bits      (stage2_bits),
        .bin              (bin),
        .range_next       (range_next),
        .code_next        (code_next),
        .shift            (shift)
    );

    assign probability_next = bin ? stage2_probability_one : stage2_probability_zero;

    // Stage 2 to stage 1 register
    // Each stream reads its own copy of the bin, which halves the load
    // on the register at the head of its debinarization logic.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_range   <= '0;
            stage1_code    <= '0;
            stage1_context <= '0;
            result_bin     <= '0;
            result_shift   <= '0;
        end else begin
            stage1_range   <= range_next;
            stage1_code    <= code_next;
            stage1_context <= bin ? stage2_next_one : stage2_next_zero;
            result_bin     <= {bin & ~phase, bin & phase};
            result_shift   <= shift;
        end
    end

endmodule
