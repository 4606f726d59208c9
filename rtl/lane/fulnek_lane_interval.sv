// ==================================================================
// fulnek_lane_interval.sv
// Interval compare, update and renormalization
// ==================================================================

module fulnek_lane_interval (
    input  logic [31:0] product_sum,
    input  logic [31:0] product_carry,
    input  logic [15:0] range_value,
    input  logic [15:0] code_value,
    input  logic [11:0] stream_bits,
    output logic        bin,
    output logic [15:0] range_next,
    output logic [15:0] code_next,
    output logic [3:0]  shift
);

    // Split point and both differences
    // Each difference is {operand, 0xFFFF} - sum - carry, so that bits
    // 31:16 give operand - t and the carry out of bit 31, against the
    // carry out of sum + carry, gives the sign. The carry-save pair
    // itself may wrap past 2^32.
    logic        split_carry;
    logic [31:0] code_operand;
    logic [31:0] range_operand;
    logic [31:0] code_half;
    logic [32:0] code_spill;
    logic        code_carry;
    logic [31:0] range_half;
    // The low halves of the sums only carry into bits 31:16
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] split_sum;
    logic [31:0] code_difference;
    logic [32:0] range_spill;
    logic [31:0] range_difference;
    logic        range_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign code_operand  = {code_value, 16'hFFFF};
    assign range_operand = {range_value, 16'hFFFF};

    assign code_half   = code_operand ^ ~product_sum ^ ~product_carry;
    assign code_spill  = {(code_operand & ~product_sum) | (code_operand & ~product_carry)
                        | (~product_sum & ~product_carry), 1'b1};
    assign range_half  = range_operand ^ ~product_sum ^ ~product_carry;
    assign range_spill = {(range_operand & ~product_sum) | (range_operand & ~product_carry)
                        | (~product_sum & ~product_carry), 1'b1};

    fulnek_lane_adder #(.WIDTH(32)) u_split (
        .operand_a (product_sum),
        .operand_b (product_carry),
        .carry_in  (1'b0),
        .sum       (split_sum),
        .carry_out (split_carry)
    );

    fulnek_lane_adder #(.WIDTH(32)) u_code (
        .operand_a (code_half),
        .operand_b (code_spill[31:0]),
        .carry_in  (1'b1),
        .sum       (code_difference),
        .carry_out (code_carry)
    );

    fulnek_lane_adder #(.WIDTH(32)) u_range (
        .operand_a (range_half),
        .operand_b (range_spill[31:0]),
        .carry_in  (1'b1),
        .sum       (range_difference),
        .carry_out (range_carry)
    );

    assign bin = ~(code_spill[32] ^ code_carry ^ split_carry);

    // Renormalization of both outcomes
    logic [15:0] range_zero;
    logic [15:0] range_one;
    logic [3:0]  shift_zero;
    logic [3:0]  shift_one;
    logic [27:0] code_zero_bits;
    logic [27:0] code_one_bits;
    logic [15:0] range_zero_normal;
    logic [15:0] range_one_normal;
    // The stream bits left below bit 12 after a shift are not yet used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] code_zero_normal;
    logic [27:0] code_one_normal;
    /* verilator lint_on UNUSEDSIGNAL */

    assign range_zero     = split_sum[31:16];
    assign range_one      = range_difference[31:16];
    assign code_zero_bits = {code_value, stream_bits};
    assign code_one_bits  = {code_difference[31:16], stream_bits};

    always_comb begin
        shift_zero = 4'd15;
        shift_one  = 4'd15;
        for (int i = 0; i < 16; i++) begin
            if (range_zero[i]) begin
                shift_zero = 4'(15 - i);
            end
            if (range_one[i]) begin
                shift_one = 4'(15 - i);
            end
        end
    end

    assign range_zero_normal = range_zero << shift_zero;
    assign range_one_normal  = range_one << shift_one;
    assign code_zero_normal  = code_zero_bits << shift_zero;
    assign code_one_normal   = code_one_bits << shift_one;

    assign range_next = bin ? range_one_normal : range_zero_normal;
    assign code_next  = bin ? code_one_normal[27:12] : code_zero_normal[27:12];
    assign shift      = bin ? shift_one : shift_zero;

endmodule
