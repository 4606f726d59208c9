// ==================================================================
// fulnek_axi_write.sv
// AXI4 write master draining the write-combining SRAMs
// ==================================================================

module fulnek_axi_write (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Slice start
    input  logic         cmd_valid,
    input  logic [2:0]   cmd_stream,
    input  logic [31:7]  cmd_out,
    input  logic         cmd_slot,

    // Packers, 4 streams each
    input  logic [7:0]   burst_ready,
    input  logic [127:0] burst_flags,
    output logic [1:0]   read_request,
    output logic [1:0]   read_stream,
    output logic [3:0]   read_beat,
    input  logic [1:0]   read_grant,
    output logic [1:0]   burst_done,
    output logic [1:0]   burst_stream,
    input  logic [127:0] read_data,

    // Picture accounting, issue one cycle after the address
    output logic         issue_valid,
    output logic         issue_slot,
    output logic         response_valid,
    output logic         response_slot,
    output logic         response_error,

    // AXI4 write channels
    output logic [31:0]  m_axi_awaddr,
    output logic [7:0]   m_axi_awlen,
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [63:0]  m_axi_wdata,
    output logic         m_axi_wlast,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    input  logic [1:0]   m_axi_bresp,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready
);

    localparam int FIFO_DEPTH  = 4;
    localparam int OUTSTANDING = 16;

    logic [31:7] burst_addr   [8];
    logic [7:0]  stream_slot;

    logic        engine_active;
    logic [2:0]  engine_stream;
    logic [3:0]  engine_beat;
    logic [15:0] engine_flags;
    logic        engine_clk;
    logic        beat_zero;
    logic        beat_space;
    logic        beat_issue;
    logic        beat_last;
    logic        unit;

    logic [7:0]  ready_seen;
    logic [7:0]  done_seen;
    logic [7:0]  selected;
    logic [7:0]  candidates;
    logic [2:0]  pick_stream;
    logic [7:0]  pick_mask;
    logic [2:0]  pick_start;
    logic        pick;
    logic        next_valid;
    logic [2:0]  next_stream;
    logic        engine_load;
    logic [31:7] issued_next;
    logic        aw_free;
    logic [4:0]  outstanding;
    logic        address_clk;

    logic        stage1_valid;
    logic        stage1_zero;
    logic        stage1_unit;
    logic        stage1_last;
    logic        stage2_valid;
    logic        stage2_zero;
    logic        stage2_unit;
    logic        stage2_last;
    logic [63:0] stage2_data;

    logic [63:0] fifo_data    [FIFO_DEPTH];
    logic [3:0]  fifo_last;
    logic [1:0]  fifo_write;
    logic [1:0]  fifo_read;
    logic [2:0]  fifo_count;
    logic [2:0]  reserved;
    logic        w_handshake;

    logic        b_valid;
    logic        b_error;
    logic [15:0] b_slot;
    logic [3:0]  b_write;
    logic [3:0]  b_read;

    function automatic logic [2:0] rotate_pick (
        input logic [7:0] request,
        input logic [2:0] start
    );
        logic [2:0] index;
        rotate_pick = start;
        for (int k = 7; k >= 0; k--) begin
            index = start + 3'(k);
            if (request[index]) begin
                rotate_pick = index;
            end
        end
    endfunction

    // ==============================================================
    // Beat issue from the burst engine
    // ==============================================================

    assign unit       = engine_stream[2];
    assign beat_zero  = engine_flags[0];
    assign beat_space = reserved < 3'(FIFO_DEPTH);
    assign beat_last  = engine_beat == 4'd15;
    assign beat_issue = engine_active && beat_space && (beat_zero || read_grant[unit]);

    // Zero words never touch the SRAM
    assign read_request[0] = engine_active && beat_space && !beat_zero && !unit;
    assign read_request[1] = engine_active && beat_space && !beat_zero && unit;
    assign read_stream     = engine_stream[1:0];
    assign read_beat       = engine_beat;
    assign burst_done[0]   = beat_issue && beat_last && !unit;
    assign burst_done[1]   = beat_issue && beat_last && unit;
    assign burst_stream    = engine_stream[1:0];

    // ==============================================================
    // Burst selection, one burst ahead of the engine
    // ==============================================================

    // Readiness is registered from the packers. A stream stays out of the
    // selection from its pick until its advanced ring group shows there.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= '0;
            done_seen  <= '0;
            selected   <= '0;
        end else begin
            ready_seen <= burst_ready;
            done_seen  <= '0;
            if (beat_issue && beat_last) begin
                done_seen[engine_stream] <= 1'b1;
            end
            selected <= (selected & ~done_seen) | (pick ? pick_mask : '0);
        end
    end

    assign candidates  = ready_seen & ~selected;
    assign aw_free     = !m_axi_awvalid || m_axi_awready;
    assign pick_stream = rotate_pick(candidates, pick_start);
    assign pick_mask   = 8'b1 << pick_stream;
    assign pick        = (!next_valid || engine_load)
                         && aw_free
                         && (outstanding < 5'(OUTSTANDING))
                         && (candidates != '0);
    assign engine_load = next_valid && (!engine_active || (beat_issue && beat_last));

    // The picked stream is held in next_stream while its issue is counted,
    // and its burst address steps from the one just issued
    assign issue_slot  = stream_slot[next_stream];
    assign issued_next = m_axi_awaddr[31:7] + 25'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid  <= 1'b0;
            next_stream <= '0;
            pick_start  <= '0;
            issue_valid <= 1'b0;
        end else begin
            if (pick) begin
                next_valid  <= 1'b1;
                next_stream <= pick_stream;
                pick_start  <= pick_stream + 3'd1;
            end else if (engine_load) begin
                next_valid <= 1'b0;
            end
            issue_valid <= pick;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_active <= 1'b0;
            engine_beat   <= '0;
        end else begin
            if (engine_load) begin
                engine_active <= 1'b1;
                engine_beat   <= '0;
            end else if (beat_issue) begin
                engine_beat <= engine_beat + 4'd1;
                if (beat_last) begin
                    engine_active <= 1'b0;
                end
            end
        end
    end

    fulnek_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_load || beat_issue),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_stream <= '0;
            engine_flags  <= '0;
        end else if (engine_load) begin
            engine_stream <= next_stream;
            engine_flags  <= burst_flags[16*next_stream +: 16];
        end else begin
            engine_flags  <= {1'b0, engine_flags[15:1]};
        end
    end

    // ==============================================================
    // Per-stream burst address and picture
    // ==============================================================

    for (genvar s = 0; s < 8; s++) begin : g_stream
        logic        stream_clk;
        logic        slice_load;
        logic [31:7] address;
        logic        slot;

        assign slice_load = cmd_valid && (cmd_stream == 3'(s));

        fulnek_clock_gate u_stream_gate (
            .clk         (clk),
            .enable      (slice_load || (issue_valid && (next_stream == 3'(s)))),
            .test_enable (scan_en),
            .gated_clk   (stream_clk)
        );

        always_ff @(posedge stream_clk or negedge rst_n) begin
            if (!rst_n) begin
                address <= '0;
                slot    <= 1'b0;
            end else if (slice_load) begin
                address <= cmd_out;
                slot    <= cmd_slot;
            end else begin
                address <= issued_next;
            end
        end

        assign burst_addr[s]  = address;
        assign stream_slot[s] = slot;
    end

    // ==============================================================
    // Write address channel
    // ==============================================================

    fulnek_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (pick),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_awaddr <= '0;
        end else begin
            m_axi_awaddr <= {burst_addr[pick_stream], 7'b0000000};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_awvalid <= 1'b0;
        end else if (pick) begin
            m_axi_awvalid <= 1'b1;
        end else if (m_axi_awready) begin
            m_axi_awvalid <= 1'b0;
        end
    end

    assign m_axi_awlen = 8'd15;

    // ==============================================================
    // Read pipeline: SRAM, capture flop, then the data FIFO
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_zero  <= 1'b0;
            stage1_unit  <= 1'b0;
            stage1_last  <= 1'b0;
            stage2_valid <= 1'b0;
            stage2_zero  <= 1'b0;
            stage2_unit  <= 1'b0;
            stage2_last  <= 1'b0;
        end else begin
            stage1_valid <= beat_issue;
            stage1_zero  <= beat_zero;
            stage1_unit  <= unit;
            stage1_last  <= beat_last;
            stage2_valid <= stage1_valid;
            stage2_zero  <= stage1_zero;
            stage2_unit  <= stage1_unit;
            stage2_last  <= stage1_last;
        end
    end

    always_comb begin
        if (stage2_zero) begin
            stage2_data = '0;
        end else if (stage2_unit) begin
            stage2_data = read_data[127:64];
        end else begin
            stage2_data = read_data[63:0];
        end
    end

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
        logic        entry_clk;
        logic [63:0] data;
        logic        last;

        fulnek_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (stage2_valid && (fifo_write == 2'(e))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
                last <= 1'b0;
            end else begin
                data <= stage2_data;
                last <= stage2_last;
            end
        end

        assign fifo_data[e] = data;
        assign fifo_last[e] = last;
    end

    // ==============================================================
    // Write data channel
    // ==============================================================

    // A beat enters the FIFO only after its burst's address has been
    // issued, so beats leave in address order without waiting for AWREADY
    assign m_axi_wvalid = fifo_count != '0;
    assign m_axi_wdata  = fifo_data[fifo_read];
    assign m_axi_wlast  = fifo_last[fifo_read];
    assign w_handshake  = m_axi_wvalid && m_axi_wready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= '0;
            fifo_read  <= '0;
            fifo_count <= '0;
            reserved   <= '0;
        end else begin
            if (stage2_valid) begin
                fifo_write <= fifo_write + 2'd1;
            end
            if (w_handshake) begin
                fifo_read <= fifo_read + 2'd1;
            end
            fifo_count <= fifo_count + 3'(stage2_valid) - 3'(w_handshake);
            reserved   <= reserved + 3'(beat_issue) - 3'(w_handshake);
        end
    end

    // ==============================================================
    // Write responses, in issue order
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_bready <= 1'b0;
            b_valid      <= 1'b0;
            b_error      <= 1'b0;
        end else begin
            m_axi_bready <= 1'b1;
            b_valid      <= m_axi_bvalid && m_axi_bready;
            b_error      <= m_axi_bresp != 2'b00;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_slot      <= '0;
            b_write     <= '0;
            b_read      <= '0;
            outstanding <= '0;
        end else begin
            if (issue_valid) begin
                b_slot[b_write] <= issue_slot;
                b_write         <= b_write + 4'd1;
            end
            if (b_valid) begin
                b_read <= b_read + 4'd1;
            end
            outstanding <= outstanding + 5'(pick) - 5'(b_valid);
        end
    end

    assign response_valid = b_valid;
    assign response_slot  = b_slot[b_read];
    assign response_error = b_error;

endmodule
