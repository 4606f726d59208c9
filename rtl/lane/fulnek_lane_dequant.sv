// ==================================================================
// fulnek_lane_dequant.sv
// Two-stage dequantizer shared by both streams
// ==================================================================

module fulnek_lane_dequant (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        record_valid,
    input  logic        record_stream,
    input  logic [14:0] record_magnitude,
    input  logic        record_sign,
    input  logic [3:0]  record_band,
    input  logic        record_chroma,
    input  logic        record_last,
    input  logic [7:0]  qindex_luma [2],
    input  logic [7:0]  qindex_chroma [2],

    output logic        coefficient_valid,
    output logic        coefficient_stream,
    output logic [15:0] coefficient,
    output logic        coefficient_last
);

    // ==============================================================
    // Retired value
    // ==============================================================

    logic        input_valid;
    logic        input_stream;
    logic [14:0] input_magnitude;
    logic        input_sign;
    logic [3:0]  input_band;
    logic        input_chroma;
    logic        input_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= record_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (record_valid) begin
            input_stream    <= record_stream;
            input_magnitude <= record_magnitude;
            input_sign      <= record_sign;
            input_band      <= record_band;
            input_chroma    <= record_chroma;
            input_last      <= record_last;
        end
    end

    // ==============================================================
    // Stage 1: quantizer and scaled magnitude
    // ==============================================================

    // m * qf + qf/2 = ((2m + 1) * M << e) / 2 with qf = M << e, so the
    // coefficient is ((2m + 1) * M << e) >> 3 before saturation.
    logic [2:0]  band_add;
    logic [7:0]  qindex;
    logic [8:0]  quantizer_sum;
    logic [5:0]  quantizer;
    logic [15:0] odd_magnitude;
    logic [18:0] scaled;

    always_comb begin
        case (input_band)
            4'd0:                band_add = 3'd0;
            4'd1, 4'd2:          band_add = 3'd1;
            4'd3, 4'd4, 4'd5:    band_add = 3'd2;
            4'd6, 4'd7, 4'd8:    band_add = 3'd3;
            4'd9, 4'd10, 4'd11:  band_add = 3'd4;
            default:             band_add = 3'd5;
        endcase
    end

    assign qindex        = input_chroma ? qindex_chroma[input_stream] : qindex_luma[input_stream];
    assign quantizer_sum = {1'b0, qindex} + {6'd0, band_add};
    assign quantizer     = (quantizer_sum > 9'd47) ? 6'd47 : quantizer_sum[5:0];
    assign odd_magnitude = {input_magnitude, 1'b1};

    always_comb begin
        case (quantizer[1:0])
            2'd0:    scaled = {1'b0, odd_magnitude, 2'b00};
            2'd1:    scaled = {1'b0, odd_magnitude, 2'b00} + {3'd0, odd_magnitude};
            2'd2:    scaled = {1'b0, odd_magnitude, 2'b00} + {2'd0, odd_magnitude, 1'b0};
            default: scaled = {odd_magnitude, 3'b000} - {3'd0, odd_magnitude};
        endcase
    end

    logic        scale_valid;
    logic        scale_stream;
    logic [18:0] scale_value;
    logic [3:0]  scale_exponent;
    logic        scale_sign;
    logic        scale_zero;
    logic        scale_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid <= 1'b0;
        end else begin
            scale_valid <= input_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (input_valid) begin
            scale_stream   <= input_stream;
            scale_value    <= scaled;
            scale_exponent <= quantizer[5:2];
            scale_sign     <= input_sign;
            scale_zero     <= (input_magnitude == '0);
            scale_last     <= input_last;
        end
    end

    // ==============================================================
    // Stage 2: shift, saturation and sign
    // ==============================================================

    logic [26:0] magnitude_full;
    logic [14:0] magnitude;

    assign magnitude_full = 27'(({11'd0, scale_value} << scale_exponent) >> 3);
    assign magnitude      = (magnitude_full > 27'd32767) ? 15'h7FFF : magnitude_full[14:0];

    assign coefficient_valid  = scale_valid;
    assign coefficient_stream = scale_stream;
    assign coefficient_last   = scale_last;
    assign coefficient        = scale_zero ? '0 : (scale_sign ? -{1'b0, magnitude} : {1'b0, magnitude});

endmodule
