// ==================================================================
// fulnek_lane.sv
// Lane partition, two slice streams on one arithmetic decoder
// ==================================================================

module fulnek_lane
    import fulnek_lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    // Scan chains are stitched by the flow after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out,

    input  logic        slc_valid,
    input  logic        slc_stream,
    input  logic [11:0] slc_width,
    input  logic        slc_short,
    input  logic [23:0] slc_bytes,
    output logic [1:0]  slc_done,

    input  logic        in_valid,
    input  logic        in_stream,
    input  logic [63:0] in_data,
    output logic [1:0]  in_credit,

    output logic        out_valid,
    output logic        out_stream,
    output logic [15:0] out_coeff,
    output logic        out_last,
    input  logic [1:0]  out_credit
);

    assign scan_out = '0;

    // ==============================================================
    // Port registers
    // ==============================================================

    logic        command_valid;
    logic        command_stream;
    logic [11:0] command_width;
    logic        command_short;
    logic [23:0] command_bytes;
    logic        word_valid;
    logic        word_stream;
    logic [63:0] word_data;
    logic [1:0]  credit_return;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid  <= 1'b0;
            command_stream <= 1'b0;
            command_width  <= '0;
            command_short  <= 1'b0;
            command_bytes  <= '0;
            word_valid     <= 1'b0;
            word_stream    <= 1'b0;
            credit_return  <= '0;
        end else begin
            command_valid  <= slc_valid;
            command_stream <= slc_stream;
            command_width  <= slc_width;
            command_short  <= slc_short;
            command_bytes  <= slc_bytes;
            word_valid     <= in_valid;
            word_stream    <= in_stream;
            credit_return  <= out_credit;
        end
    end

    always_ff @(posedge clk) begin
        word_data <= in_data;
    end

    // ==============================================================
    // Decoder
    // ==============================================================

    logic        phase;
    logic [1:0]  result_bin;
    logic [3:0]  result_shift;
    logic [1:0]  issue_init;
    logic [15:0] init_value [2];
    logic [11:0] window [2];
    logic [16:0] next_context_zero [2];
    logic [16:0] next_context_one [2];

    fulnek_lane_decoder u_decoder (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .phase             (phase),
        .issue_init        (issue_init != '0),
        .init_value        (init_value[phase]),
        .issue_bits        (window[phase]),
        .next_context_zero (next_context_zero[phase]),
        .next_context_one  (next_context_one[phase]),
        .result_bin        (result_bin),
        .result_shift      (result_shift)
    );

    // ==============================================================
    // Streams
    // ==============================================================

    logic [1:0]  start;
    logic [1:0]  tick;
    logic [1:0]  consume_enable;
    logic [1:0]  init_ready;
    logic [1:0]  bits_ready;
    logic [1:0]  drained;
    logic [1:0]  decode_done;
    logic [7:0]  qindex_luma [2];
    logic [7:0]  qindex_chroma [2];
    logic [1:0]  retire;
    logic [1:0]  retire_sign;
    logic [14:0] retire_magnitude [2];
    logic [3:0]  retired_band [2];
    logic [1:0]  retired_chroma;
    logic [1:0]  retired_last;
    logic [2:0]  queue_used [2];

    logic [1:0]  parent_read_request;
    logic [7:0]  parent_read_address [2];
    logic [1:0]  parent_read_grant;
    logic [1:0]  parent_write_request;
    logic [7:0]  parent_write_address [2];
    logic [63:0] parent_write_data [2];
    logic [1:0]  parent_write_grant;
    logic [63:0] parent_capture;

    for (genvar s = 0; s < 2; s++) begin : g_stream
        logic [11:0] slice_width;
        logic        slice_short;
        position_t   head [3];
        logic [2:0]  head_valid;
        logic        flag_write;
        logic        flag_value;

        assign start[s] = command_valid & (command_stream == 1'(s));
        assign tick[s]  = (phase == 1'(s));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slice_width <= '0;
                slice_short <= 1'b0;
            end else if (start[s]) begin
                slice_width <= command_width;
                slice_short <= command_short;
            end
        end

        fulnek_lane_stream_input u_input (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .start         (start[s]),
            .slice_bytes   (command_bytes),
            .word_valid    (word_valid & (word_stream == 1'(s))),
            .word_data     (word_data),
            .tick          (tick[s]),
            .consume       (consume_enable[s] ? result_shift : 4'd0),
            .discard       (decode_done[s]),
            .window        (window[s]),
            .init_value    (init_value[s]),
            .init_ready    (init_ready[s]),
            .bits_ready    (bits_ready[s]),
            .qindex_luma   (qindex_luma[s]),
            .qindex_chroma (qindex_chroma[s]),
            .credit        (in_credit[s]),
            .drained       (drained[s])
        );

        fulnek_lane_neighbour u_neighbour (
            .clk                  (clk),
            .rst_n                (rst_n),
            .scan_en              (scan_en),
            .start                (start[s]),
            .luma_width           (slice_width),
            .short_slice          (slice_short),
            .head                 (head),
            .head_valid           (head_valid),
            .retire               (retire[s]),
            .retire_sign          (retire_sign[s]),
            .retire_magnitude     (retire_magnitude[s]),
            .flag_write           (flag_write),
            .flag_value           (flag_value),
            .parent_read_request  (parent_read_request[s]),
            .parent_read_address  (parent_read_address[s]),
            .parent_read_grant    (parent_read_grant[s]),
            .parent_write_request (parent_write_request[s]),
            .parent_write_address (parent_write_address[s]),
            .parent_write_data    (parent_write_data[s]),
            .parent_write_grant   (parent_write_grant[s]),
            .parent_capture       (parent_capture)
        );

        // Band, component and slice end of the position being retired
        /* verilator lint_off UNUSEDSIGNAL */
        position_t oldest;
        /* verilator lint_on UNUSEDSIGNAL */

        assign oldest            = head[0];
        assign retired_band[s]   = oldest.band;
        assign retired_chroma[s] = oldest.chroma;
        assign retired_last[s]   = oldest.last;

        fulnek_lane_debinarizer u_debinarizer (
            .clk               (clk),
            .rst_n             (rst_n),
            .start             (start[s]),
            .tick              (tick[s]),
            .result_bin        (result_bin[s]),
            .head              (head),
            .head_valid        (head_valid),
            .init_ready        (init_ready[s]),
            .bits_ready        (bits_ready[s]),
            .queue_used        (queue_used[s]),
            .next_context_zero (next_context_zero[s]),
            .next_context_one  (next_context_one[s]),
            .issue_init        (issue_init[s]),
            .consume_enable    (consume_enable[s]),
            .retire            (retire[s]),
            .retire_sign       (retire_sign[s]),
            .retire_magnitude  (retire_magnitude[s]),
            .flag_write        (flag_write),
            .flag_value        (flag_value),
            .decode_done       (decode_done[s])
        );
    end

    fulnek_lane_parent_store u_parent_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_request  (parent_read_request),
        .read_address  (parent_read_address),
        .read_grant    (parent_read_grant),
        .write_request (parent_write_request),
        .write_address (parent_write_address),
        .write_data    (parent_write_data),
        .write_grant   (parent_write_grant),
        .capture       (parent_capture)
    );

    // ==============================================================
    // Dequantization and output
    // ==============================================================

    // The streams retire in their own slots, so at most one per cycle
    logic        coefficient_valid;
    logic        coefficient_stream;
    logic [15:0] coefficient;
    logic        coefficient_last;
    logic [1:0]  last_sent;

    fulnek_lane_dequant u_dequant (
        .clk                (clk),
        .rst_n              (rst_n),
        .record_valid       (retire != '0),
        .record_stream      (retire[1]),
        .record_magnitude   (retire_magnitude[retire[1]]),
        .record_sign        (retire_sign[retire[1]]),
        .record_band        (retired_band[retire[1]]),
        .record_chroma      (retired_chroma[retire[1]]),
        .record_last        (retired_last[retire[1]]),
        .qindex_luma        (qindex_luma),
        .qindex_chroma      (qindex_chroma),
        .coefficient_valid  (coefficient_valid),
        .coefficient_stream (coefficient_stream),
        .coefficient        (coefficient),
        .coefficient_last   (coefficient_last)
    );

    fulnek_lane_output u_output (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .reserve            (retire),
        .used               (queue_used),
        .coefficient_valid  (coefficient_valid),
        .coefficient_stream (coefficient_stream),
        .coefficient        (coefficient),
        .coefficient_last   (coefficient_last),
        .credit_return      (credit_return),
        .last_sent          (last_sent),
        .out_valid          (out_valid),
        .out_stream         (out_stream),
        .out_coeff          (out_coeff),
        .out_last           (out_last)
    );

    // ==============================================================
    // Slice completion
    // ==============================================================

    // Done once the last coefficient has left and every data word of
    // the slice, used or not, has been freed
    logic [1:0] finishing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finishing <= '0;
            slc_done  <= '0;
        end else begin
            slc_done  <= finishing & drained;
            finishing <= (finishing & ~drained) | last_sent;
        end
    end

endmodule
