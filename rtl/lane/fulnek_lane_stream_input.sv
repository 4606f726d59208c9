// ==================================================================
// fulnek_lane_stream_input.sv
// Slice byte FIFO, bit window and slice header of one stream
// ==================================================================

module fulnek_lane_stream_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [23:0] slice_bytes,
    input  logic        word_valid,
    input  logic [63:0] word_data,

    input  logic        tick,
    input  logic [3:0]  consume,
    input  logic        discard,

    output logic [11:0] window,
    output logic [15:0] init_value,
    output logic        init_ready,
    output logic        bits_ready,
    output logic [7:0]  qindex_luma,
    output logic [7:0]  qindex_chroma,
    output logic        credit,
    output logic        drained
);

    localparam int DEPTH = 8;

    logic [63:0] entry [DEPTH];
    logic [3:0]  count;
    logic [5:0]  offset;
    logic [20:0] words_left;
    logic [23:0] bytes_pending;
    logic        header_pending;

    // ==============================================================
    // Word arrival
    // ==============================================================

    // Bytes at or past the slice length read as zero
    logic [63:0] word_masked;
    logic [7:0]  byte_keep;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            byte_keep[i] = (bytes_pending > 24'(i));
        end
        for (int i = 0; i < 8; i++) begin
            word_masked[8*i +: 8] = word_data[8*i +: 8] & {8{byte_keep[i]}};
        end
    end

    // ==============================================================
    // Consumption
    // ==============================================================

    logic [6:0] offset_sum;
    logic       word_done;
    logic       front_real;
    logic       pop;
    logic       front_present;
    logic       second_present;

    assign offset_sum     = {1'b0, offset} + {3'd0, consume};
    assign word_done      = tick & offset_sum[6];
    assign front_real     = (words_left != '0);
    assign pop            = (word_done & front_real) | (discard & (count != '0));
    assign front_present  = (count != '0) | ~front_real;
    assign second_present = (count > 4'd1) | (words_left < 21'd2);

    assign init_ready = front_present;
    assign bits_ready = front_present & ((offset <= 6'd28) | second_present);
    assign drained    = ~front_real;

    // ==============================================================
    // Word FIFO
    // ==============================================================

    // The front two entries feed the bit window directly, so the FIFO
    // shifts on every pop instead of moving a read pointer.
    logic [3:0] write_index;

    assign write_index = pop ? count - 4'd1 : count;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic write_here;
        logic shift_here;
        logic gated_clk;

        assign write_here = word_valid & (write_index == 4'(i));
        assign shift_here = pop & (count > 4'(i + 1));

        fulnek_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_here | shift_here),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        logic [63:0] stored;

        if (i < DEPTH - 1) begin : g_shift
            logic take_word;

            // An entry below the last two filled ones is only ever shifted
            // and any other only ever written, so the data select follows
            // the count alone. That keeps pop, which comes from the decode,
            // off the 64 selects of every entry.
            assign take_word = (count <= 4'(i + 1));

            always_ff @(posedge gated_clk) begin
                stored <= take_word ? word_masked : entry[i+1];
            end
        end else begin : g_last
            always_ff @(posedge gated_clk) begin
                stored <= word_masked;
            end
        end

        assign entry[i] = stored;
    end

    // ==============================================================
    // Control registers
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count          <= '0;
            offset         <= '0;
            words_left     <= '0;
            bytes_pending  <= '0;
            header_pending <= 1'b0;
            qindex_luma    <= '0;
            qindex_chroma  <= '0;
            credit         <= 1'b0;
        end else begin
            credit <= pop;

            if (start) begin
                count          <= '0;
                offset         <= 6'd48;
                words_left     <= 21'((25'(slice_bytes) + 25'd7) >> 3);
                bytes_pending  <= slice_bytes;
                header_pending <= 1'b1;
                qindex_luma    <= '0;
                qindex_chroma  <= '0;
            end else begin
                count <= count + {3'd0, word_valid} - {3'd0, pop};

                if (tick) begin
                    offset <= offset_sum[5:0];
                end

                if (pop) begin
                    words_left <= words_left - 21'd1;
                end

                if (word_valid) begin
                    bytes_pending  <= (bytes_pending > 24'd8) ? bytes_pending - 24'd8 : '0;
                    header_pending <= 1'b0;
                end

                if (word_valid & header_pending) begin
                    qindex_luma   <= word_masked[7:0];
                    qindex_chroma <= word_masked[15:8];
                end
            end
        end
    end

    // ==============================================================
    // Bit window
    // ==============================================================

    // Stream order is byte 0 first, most significant bit first. Words
    // past the end of the slice read as zero.
    logic [63:0]  front_word;
    logic [63:0]  second_word;
    logic [127:0] stream_bits;
    logic [23:0]  ahead_bits;

    assign front_word  = front_real ? entry[0] : '0;
    assign second_word = (words_left > 21'd1) ? entry[1] : '0;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            stream_bits[127-8*i -: 8] = front_word[8*i +: 8];
            stream_bits[63-8*i -: 8]  = second_word[8*i +: 8];
        end
    end

    assign ahead_bits = stream_bits[7'd127 - {1'b0, offset} -: 24];
    assign window     = ahead_bits[5'd23 - {1'b0, consume} -: 12];

    // Slice data starts at byte 4, and the first 16 bits load the code value
    assign init_value = stream_bits[95:80];

endmodule
