// ==================================================================
// fulnek_cdc_handshake.sv
// Four-phase handshake crossing with held data
// ==================================================================

module fulnek_cdc_handshake #(
    parameter int WIDTH = 8
) (
    input  logic             scan_en,

    // Source half
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic             src_clear,
    input  logic             src_start,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_ready,

    // Destination half
    input  logic             dst_clk,
    input  logic             dst_rst_n,
    input  logic             dst_clear,
    input  logic             dst_take,
    output logic             dst_valid,
    output logic [WIDTH-1:0] dst_data
);

    logic             src_request;
    logic             src_ack;
    logic             src_load;
    logic             held_clk;
    logic [WIDTH-1:0] held_data;
    logic             dst_request;
    logic             dst_ack;

    // ==============================================================
    // Source half
    // ==============================================================

    assign src_ready = !src_request && !src_ack && !src_clear;
    assign src_load  = src_start && src_ready;

    always_ff @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            src_request <= 1'b0;
        end else if (src_clear) begin
            src_request <= 1'b0;
        end else if (src_load) begin
            src_request <= 1'b1;
        end else if (src_ack) begin
            src_request <= 1'b0;
        end
    end

    // Held data has no reset: a reset of the source alone must not
    // change it while the destination may still sample it
    fulnek_clock_gate u_held_gate (
        .clk         (src_clk),
        .enable      (src_load),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_data <= src_data;
    end

    fulnek_cdc_sync #(
        .WIDTH  (1),
        .STAGES (3)
    ) u_ack_sync (
        .clk   (src_clk),
        .rst_n (src_rst_n),
        .clear (src_clear),
        .d     (dst_ack),
        .q     (src_ack)
    );

    // ==============================================================
    // Destination half
    // ==============================================================

    fulnek_cdc_sync #(
        .WIDTH  (1),
        .STAGES (3)
    ) u_request_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_n),
        .clear (dst_clear),
        .d     (src_request),
        .q     (dst_request)
    );

    // A request meeting the clear in the same cycle is dropped
    assign dst_valid = dst_request && !dst_ack && !dst_clear;
    assign dst_data  = held_data;

    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            dst_ack <= 1'b0;
        end else if (dst_clear) begin
            dst_ack <= 1'b0;
        end else if (dst_valid && dst_take) begin
            dst_ack <= 1'b1;
        end else if (!dst_request) begin
            dst_ack <= 1'b0;
        end
    end

endmodule
