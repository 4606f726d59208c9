// ==================================================================
// stream_input_qindex.sv
// Luma quantizer index without reset, compared with the real one
// ==================================================================

module stream_input_qindex (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [23:0] slice_bytes,
    input  logic        word_valid,
    input  logic [63:0] word_data,
    input  logic        tick,
    input  logic [3:0]  consume,
    input  logic        discard
);

    // Real and mutated stream input
    logic [11:0] real_window;
    logic [11:0] kept_window;
    logic [15:0] real_init;
    logic [15:0] kept_init;
    logic        real_init_ready;
    logic        kept_init_ready;
    logic        real_bits_ready;
    logic        kept_bits_ready;
    logic [7:0]  real_luma;
    logic [7:0]  kept_luma;
    logic [7:0]  real_chroma;
    logic [7:0]  kept_chroma;
    logic        real_credit;
    logic        kept_credit;
    logic        real_drained;
    logic        kept_drained;

    fulnek_lane_stream_input u_real (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .start         (start),
        .slice_bytes   (slice_bytes),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .tick          (tick),
        .consume       (consume),
        .discard       (discard),
        .window        (real_window),
        .init_value    (real_init),
        .init_ready    (real_init_ready),
        .bits_ready    (real_bits_ready),
        .qindex_luma   (real_luma),
        .qindex_chroma (real_chroma),
        .credit        (real_credit),
        .drained       (real_drained)
    );

    stream_input_qindex_kept u_kept (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .start         (start),
        .slice_bytes   (slice_bytes),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .tick          (tick),
        .consume       (consume),
        .discard       (discard),
        .window        (kept_window),
        .init_value    (kept_init),
        .init_ready    (kept_init_ready),
        .bits_ready    (kept_bits_ready),
        .qindex_luma   (kept_luma),
        .qindex_chroma (kept_chroma),
        .credit        (kept_credit),
        .drained       (kept_drained)
    );

    logic initialized = 1'b0;

    always_ff @(posedge clk) begin
        initialized <= 1'b1;
    end

    // Start and environment
    // Both copies start from one state, as a mutant does. The top sends a
    // word only against a credit, the decoder takes bits only when they are
    // ready, and a renormalization consumes at most 12 bits.
    always_comb begin
        if (!initialized) begin
            assume (!rst_n);
            for (int i = 0; i < 8; i++) begin
                assume (u_real.entry[i] == u_kept.entry[i]);
            end
        end
        if (word_valid) begin
            assume ((u_real.count < 4'd8) || u_real.pop);
        end
        assume (!u_real.pop || (u_real.count != 4'd0));
        assume (consume <= 4'd12);
    end

    // A slice command since the last reset
    logic started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else if (start) begin
            started <= 1'b1;
        end
    end

    // Every output and register, the luma index once a slice has started
    // The fault run also asks for the index before that, which must fail.
    always_comb begin
        if (initialized) begin
            assert (real_window == kept_window);
            assert (real_init == kept_init);
            assert (real_init_ready == kept_init_ready);
            assert (real_bits_ready == kept_bits_ready);
            assert (real_chroma == kept_chroma);
            assert (real_credit == kept_credit);
            assert (real_drained == kept_drained);
`ifdef FAULT
            assert (real_luma == kept_luma);
`else
            assert (!started || (real_luma == kept_luma));
`endif
            assert (u_real.count <= 4'd8);
            assert (u_real.count == u_kept.count);
            assert (u_real.offset == u_kept.offset);
            assert (u_real.words_left == u_kept.words_left);
            assert (u_real.bytes_pending == u_kept.bytes_pending);
            assert (u_real.header_pending == u_kept.header_pending);
            for (int i = 0; i < 8; i++) begin
                assert (u_real.entry[i] == u_kept.entry[i]);
            end
            assert (u_real.g_entry[0].u_gate.u_cell.enable_latched == u_kept.g_entry[0].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[1].u_gate.u_cell.enable_latched == u_kept.g_entry[1].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[2].u_gate.u_cell.enable_latched == u_kept.g_entry[2].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[3].u_gate.u_cell.enable_latched == u_kept.g_entry[3].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[4].u_gate.u_cell.enable_latched == u_kept.g_entry[4].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[5].u_gate.u_cell.enable_latched == u_kept.g_entry[5].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[6].u_gate.u_cell.enable_latched == u_kept.g_entry[6].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[7].u_gate.u_cell.enable_latched == u_kept.g_entry[7].u_gate.u_cell.enable_latched);
        end
    end

endmodule
