// ==================================================================
// fulnek_lane_context_bank.sv
// Seventeen adaptive probabilities of one stream
// ==================================================================

module fulnek_lane_context_bank (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        clear,
    input  logic [16:0] write_select,
    input  logic [15:0] write_data,
    input  logic [16:0] read_select,
    output logic [15:0] read_data
);

    logic [16:0][15:0] probability;
    logic [15:0] next_probability;

    assign next_probability = clear ? 16'h8000 : write_data;

    // One gated clock per context
    for (genvar i = 0; i < 17; i++) begin : g_context
        logic gated_clk;

        fulnek_clock_gate u_gate (
            .clk         (clk),
            .enable      (clear | write_select[i]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        logic [15:0] stored;

        always_ff @(posedge gated_clk) begin
            stored <= next_probability;
        end

        assign probability[i] = stored;
    end

    // One-hot read
    always_comb begin
        read_data = '0;
        for (int i = 0; i < 17; i++) begin
            read_data = read_data | ({16{read_select[i]}} & probability[i]);
        end
    end

endmodule
