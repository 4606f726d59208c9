// ==================================================================
// sg13g2_slgcp_1.v
// Behavioural clock gate model for project simulations
// ==================================================================

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latched;

    // Transparent while the clock is low, as the kit cell
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
