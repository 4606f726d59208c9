// ==================================================================
// fulnek_lane_adder.sv
// Kogge-Stone adder with carry in and carry out
// ==================================================================

module fulnek_lane_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] operand_a,
    input  logic [WIDTH-1:0] operand_b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    localparam int LEVELS = $clog2(WIDTH + 1);

    // Bit 0 of the prefix vectors carries the carry in
    logic [WIDTH:0] generate_bits [LEVELS+1];
    logic [WIDTH:0] propagate_bits [LEVELS+1];
    logic [WIDTH-1:0] half_sum;

    assign half_sum = operand_a ^ operand_b;

    always_comb begin
        generate_bits[0]  = {operand_a & operand_b, carry_in};
        propagate_bits[0] = {half_sum, 1'b0};
        for (int level = 0; level < LEVELS; level++) begin
            for (int i = 0; i <= WIDTH; i++) begin
                if (i >= (1 << level)) begin
                    generate_bits[level+1][i]  = generate_bits[level][i]
                                               | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
                    propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-(1<<level)];
                end else begin
                    generate_bits[level+1][i]  = generate_bits[level][i];
                    propagate_bits[level+1][i] = propagate_bits[level][i];
                end
            end
        end
    end

    assign sum       = half_sum ^ generate_bits[LEVELS][WIDTH-1:0];
    assign carry_out = generate_bits[LEVELS][WIDTH];

endmodule
