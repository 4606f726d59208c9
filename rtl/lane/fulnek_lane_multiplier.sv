// ==================================================================
// fulnek_lane_multiplier.sv
// Booth range-probability product in carry-save form
// ==================================================================

module fulnek_lane_multiplier (
    input  logic [15:0] range_value,
    input  logic [15:0] probability,
    output logic [31:0] product_sum,
    output logic [31:0] product_carry
);

    // Radix-4 recoding of the range
    logic [18:0] range_extended;
    logic [8:0]  digit_one;
    logic [8:0]  digit_two;
    logic [8:0]  digit_negative;

    assign range_extended = {2'b00, range_value, 1'b0};

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            digit_one[i]      = range_extended[2*i+1] ^ range_extended[2*i];
            digit_two[i]      = (range_extended[2*i+2] & ~range_extended[2*i+1] & ~range_extended[2*i])
                              | (~range_extended[2*i+2] & range_extended[2*i+1] & range_extended[2*i]);
            digit_negative[i] = range_extended[2*i+2];
        end
    end

    // Partial product rows
    // The sign extension of rows 0 to 7 is folded into the constant
    // 0x5556_0000 and spread over the free high bits of the rows. The
    // two's complement increment of row i sits in row i+1 at bit 2i.
    logic [17:0] probability_shifted;
    logic [16:0] selected [9];
    logic [31:0] rows [9];

    assign probability_shifted = {1'b0, probability, 1'b0};

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            for (int j = 0; j < 17; j++) begin
                selected[i][j] = ((digit_one[i] & probability_shifted[j+1])
                               | (digit_two[i] & probability_shifted[j]))
                               ^ digit_negative[i];
            end
        end

        rows[0]        = {12'd0, ~digit_negative[0], digit_negative[0], digit_negative[0], selected[0]};
        for (int i = 1; i < 8; i++) begin
            rows[i]    = 32'({2'b01, ~digit_negative[i], selected[i]}) << (2 * i);
            rows[i][2*i-2] = digit_negative[i-1];
        end
        rows[8]        = 32'({selected[8]}) << 16;
        rows[8][14]    = digit_negative[7];
    end

    // Compressor tree, four levels of 3:2 counters
    logic [31:0] level1_sum   [3];
    logic [31:0] level1_carry [3];
    logic [31:0] level2_sum   [2];
    logic [31:0] level2_carry [2];
    logic [31:0] level3_sum;
    logic [31:0] level3_carry;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            level1_sum[i]   = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
            level1_carry[i] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2])
                            | (rows[3*i+1] & rows[3*i+2])) << 1;
        end

        level2_sum[0]   = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
        level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1])
                        | (level1_carry[0] & level1_sum[1])) << 1;
        level2_sum[1]   = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
        level2_carry[1] = ((level1_carry[1] & level1_sum[2]) | (level1_carry[1] & level1_carry[2])
                        | (level1_sum[2] & level1_carry[2])) << 1;

        level3_sum      = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
        level3_carry    = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1])
                        | (level2_carry[0] & level2_sum[1])) << 1;

        product_sum     = level3_sum ^ level3_carry ^ level2_carry[1];
        product_carry   = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1])
                        | (level3_carry & level2_carry[1])) << 1;
    end

endmodule
