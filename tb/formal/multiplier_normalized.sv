// ==================================================================
// multiplier_normalized.sv
// Multiplier digit 8 check for a normalized range
// ==================================================================

// The range register is renormalized to 0x8000 or more before every
// product that reads a context, and an idle slot reads probability 0.
// Under either condition the top recoding digit must not matter, so the
// product with digit_one[8] forced to 1 must equal the real one.
module multiplier_normalized (
    input  logic [15:0] range_value,
    input  logic [15:0] probability,
    output logic        same,
    output logic        holds
);

    logic [31:0] real_sum;
    logic [31:0] real_carry;
    logic [31:0] forced_sum;
    logic [31:0] forced_carry;

    fulnek_lane_multiplier u_real (
        .range_value   (range_value),
        .probability   (probability),
        .product_sum   (real_sum),
        .product_carry (real_carry)
    );

    multiplier_digit8_forced u_forced (
        .range_value   (range_value),
        .probability   (probability),
        .product_sum   (forced_sum),
        .product_carry (forced_carry)
    );

    assign same  = (real_sum == forced_sum) & (real_carry == forced_carry);
    assign holds = ~(range_value[15] | (probability == '0)) | same;

endmodule
