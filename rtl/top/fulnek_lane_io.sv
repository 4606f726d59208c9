// ==================================================================
// fulnek_lane_io.sv
// Top-side registers at one lane boundary
// ==================================================================

module fulnek_lane_io (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Slice command from the dispatcher
    input  logic        cmd_valid,
    input  logic        cmd_stream,
    input  logic [11:0] cmd_width,
    input  logic        cmd_short,
    input  logic [23:0] cmd_bytes,

    // Slice data from prefetch
    input  logic        data_valid,
    input  logic        data_stream,
    input  logic [63:0] data_word,

    // Coefficient credits from the packer
    input  logic [1:0]  coeff_credit,

    // Registered lane outputs
    output logic [1:0]  done,
    output logic [1:0]  data_credit,
    output logic        coeff_valid,
    output logic        coeff_stream,
    output logic [15:0] coeff_value,
    output logic        coeff_last,

    // Lane ports
    output logic        slc_valid,
    output logic        slc_stream,
    output logic [11:0] slc_width,
    output logic        slc_short,
    output logic [23:0] slc_bytes,
    input  logic [1:0]  slc_done,
    output logic        in_valid,
    output logic        in_stream,
    output logic [63:0] in_data,
    input  logic [1:0]  in_credit,
    input  logic        out_valid,
    input  logic        out_stream,
    input  logic [15:0] out_coeff,
    input  logic        out_last,
    output logic [1:0]  out_credit
);

    logic command_clk;
    logic data_clk;
    logic coeff_clk;

    // ==============================================================
    // Strobes and credits
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slc_valid   <= 1'b0;
            in_valid    <= 1'b0;
            out_credit  <= 2'b00;
            done        <= 2'b00;
            data_credit <= 2'b00;
            coeff_valid <= 1'b0;
        end else begin
            slc_valid   <= cmd_valid;
            in_valid    <= data_valid;
            out_credit  <= coeff_credit;
            done        <= slc_done;
            data_credit <= in_credit;
            coeff_valid <= out_valid;
        end
    end

    // ==============================================================
    // Slice command fields
    // ==============================================================

    fulnek_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (cmd_valid),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            slc_stream <= 1'b0;
            slc_width  <= '0;
            slc_short  <= 1'b0;
            slc_bytes  <= '0;
        end else begin
            slc_stream <= cmd_stream;
            slc_width  <= cmd_width;
            slc_short  <= cmd_short;
            slc_bytes  <= cmd_bytes;
        end
    end

    // ==============================================================
    // Slice data word
    // ==============================================================

    fulnek_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_stream <= 1'b0;
            in_data   <= '0;
        end else begin
            in_stream <= data_stream;
            in_data   <= data_word;
        end
    end

    // ==============================================================
    // Coefficient from the lane
    // ==============================================================

    fulnek_clock_gate u_coeff_gate (
        .clk         (clk),
        .enable      (out_valid),
        .test_enable (scan_en),
        .gated_clk   (coeff_clk)
    );

    always_ff @(posedge coeff_clk or negedge rst_n) begin
        if (!rst_n) begin
            coeff_stream <= 1'b0;
            coeff_value  <= '0;
            coeff_last   <= 1'b0;
        end else begin
            coeff_stream <= out_stream;
            coeff_value  <= out_coeff;
            coeff_last   <= out_last;
        end
    end

endmodule
