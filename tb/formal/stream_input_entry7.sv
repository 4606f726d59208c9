// ==================================================================
// stream_input_entry7.sv
// Input entry 7 loaded on every pop, compared with the real one
// ==================================================================

module stream_input_entry7 (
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
    logic [11:0] pop_window;
    logic [15:0] real_init;
    logic [15:0] pop_init;
    logic        real_init_ready;
    logic        pop_init_ready;
    logic        real_bits_ready;
    logic        pop_bits_ready;
    logic [7:0]  real_luma;
    logic [7:0]  pop_luma;
    logic [7:0]  real_chroma;
    logic [7:0]  pop_chroma;
    logic        real_credit;
    logic        pop_credit;
    logic        real_drained;
    logic        pop_drained;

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

    stream_input_entry7_pop u_pop (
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
        .window        (pop_window),
        .init_value    (pop_init),
        .init_ready    (pop_init_ready),
        .bits_ready    (pop_bits_ready),
        .qindex_luma   (pop_luma),
        .qindex_chroma (pop_chroma),
        .credit        (pop_credit),
        .drained       (pop_drained)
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
                assume (u_real.entry[i] == u_pop.entry[i]);
            end
        end
        if (word_valid) begin
            assume ((u_real.count < 4'd8) || u_real.pop);
        end
        assume (!u_real.pop || (u_real.count != 4'd0));
        assume (consume <= 4'd12);
    end

    // Every output and register, entry 7 while it holds a word
    // The fault run also asks for entry 7 when it is empty, which must fail.
    always_comb begin
        if (initialized) begin
            assert (real_window == pop_window);
            assert (real_init == pop_init);
            assert (real_init_ready == pop_init_ready);
            assert (real_bits_ready == pop_bits_ready);
            assert (real_luma == pop_luma);
            assert (real_chroma == pop_chroma);
            assert (real_credit == pop_credit);
            assert (real_drained == pop_drained);
            assert (u_real.count <= 4'd8);
            assert (u_real.count == u_pop.count);
            assert (u_real.offset == u_pop.offset);
            assert (u_real.words_left == u_pop.words_left);
            assert (u_real.bytes_pending == u_pop.bytes_pending);
            assert (u_real.header_pending == u_pop.header_pending);
            for (int i = 0; i < 7; i++) begin
                assert (u_real.entry[i] == u_pop.entry[i]);
            end
`ifdef FAULT
            assert (u_real.entry[7] == u_pop.entry[7]);
`else
            assert ((u_real.count != 4'd8) || (u_real.entry[7] == u_pop.entry[7]));
`endif
            assert (u_real.g_entry[0].u_gate.u_cell.enable_latched == u_pop.g_entry[0].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[1].u_gate.u_cell.enable_latched == u_pop.g_entry[1].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[2].u_gate.u_cell.enable_latched == u_pop.g_entry[2].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[3].u_gate.u_cell.enable_latched == u_pop.g_entry[3].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[4].u_gate.u_cell.enable_latched == u_pop.g_entry[4].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[5].u_gate.u_cell.enable_latched == u_pop.g_entry[5].u_gate.u_cell.enable_latched);
            assert (u_real.g_entry[6].u_gate.u_cell.enable_latched == u_pop.g_entry[6].u_gate.u_cell.enable_latched);
        end
    end

endmodule
