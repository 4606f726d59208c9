// ==================================================================
// fulnek_prefetch.sv
// Slice byte prefetch for the four streams of two lanes
// ==================================================================

module fulnek_prefetch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Slice start
    input  logic        cmd_valid,
    input  logic [1:0]  cmd_stream,
    input  logic [31:3] cmd_addr,
    input  logic [21:0] cmd_words,

    // Read requests
    output logic        req_valid,
    output logic [31:3] req_addr,
    output logic [3:0]  req_len,
    output logic [1:0]  req_stream,
    input  logic        req_grant,

    // Read data
    input  logic        beat_valid,
    input  logic [1:0]  beat_stream,
    input  logic [63:0] beat_data,

    // Lane feed, two lanes
    output logic [1:0]  data_valid,
    output logic        data_stream,
    output logic [63:0] data_word,
    input  logic [3:0]  data_credit
);

    localparam int RING_WORDS = 128;
    localparam int BURST      = 16;

    logic [31:3] fetch_addr  [4];
    logic [21:0] fetch_left  [4];
    logic [7:0]  write_ptr   [4];
    logic [7:0]  read_ptr    [4];
    logic [7:0]  request_ptr [4];
    logic [3:0]  credit      [4];

    logic [3:0]  fetch_ready;
    logic        pick_valid;
    logic [1:0]  pick_stream;
    logic [1:0]  pick_next;
    logic [1:0]  pick_start;
    logic [4:0]  burst_words;
    logic [9:0]  page_words;
    logic        burst_step;
    logic [4:0]  step_words;
    logic [9:0]  offset_sum;
    logic [5:0]  left_low;
    logic        adjust_valid;
    logic        adjust_carry;
    logic        adjust_borrow;
    logic [31:12] adjust_page;
    logic [21:5] adjust_left;
    logic [31:12] base_page;
    logic [21:5] base_left;
    logic        base_clk;

    logic [3:0]  feed_ready;
    logic [1:0]  feed_stream;
    logic [1:0]  feed_start;
    logic        feed_read;

    logic        sram_enable;
    logic [8:0]  sram_addr;
    logic [63:0] sram_read_data;

    logic        read_issued;
    logic [1:0]  read_stream;
    logic        capture_clk;
    logic        capture_valid;
    logic [1:0]  capture_stream;
    logic [63:0] capture_data;

    // First requester at or after the start position
    function automatic logic [1:0] rotate_pick (
        input logic [3:0] request,
        input logic [1:0] start
    );
        logic [1:0] index;
        rotate_pick = start;
        for (int k = 3; k >= 0; k--) begin
            index = start + 2'(k);
            if (request[index]) begin
                rotate_pick = index;
            end
        end
    endfunction

    // ==============================================================
    // Burst requests
    // ==============================================================

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            fetch_ready[j] = (fetch_left[j] != '0)
                && !(adjust_valid && (pick_stream == 2'(j)))
                && (8'(request_ptr[j] - read_ptr[j]) <= 8'(RING_WORDS - BURST));
        end
    end

    assign pick_next = rotate_pick(fetch_ready, pick_start);

    // A burst stops at the slice end and at the next 4 KB boundary
    always_comb begin
        page_words  = 10'd512 - {1'b0, fetch_addr[pick_stream][11:3]};
        burst_words = 5'(BURST);
        if (fetch_left[pick_stream] < 22'(BURST)) begin
            burst_words = fetch_left[pick_stream][4:0];
        end
        if (page_words < 10'(burst_words)) begin
            burst_words = page_words[4:0];
        end
    end

    // The stream state steps in the cycle after the request is formed,
    // from the registered length. The low address and count bits step
    // first and the carry into the high bits follows one cycle later; the
    // stream is not picked in between. A burst never crosses 4 KB. The
    // picked stream stays in pick_stream through these stages.
    assign step_words = 5'(req_len) + 5'd1;
    assign offset_sum = {1'b0, fetch_addr[pick_stream][11:3]} + 10'(step_words);
    assign left_low   = {1'b0, fetch_left[pick_stream][4:0]} - 6'(step_words);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adjust_valid  <= 1'b0;
            adjust_carry  <= 1'b0;
            adjust_borrow <= 1'b0;
        end else begin
            adjust_valid  <= burst_step;
            adjust_carry  <= offset_sum[9];
            adjust_borrow <= left_low[5];
        end
    end

    fulnek_clock_gate u_base_gate (
        .clk         (clk),
        .enable      (burst_step),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_page <= '0;
            base_left <= '0;
        end else begin
            base_page <= fetch_addr[pick_stream][31:12];
            base_left <= fetch_left[pick_stream][21:5];
        end
    end

    assign adjust_page = base_page + 20'(adjust_carry);
    assign adjust_left = base_left - 17'(adjust_borrow);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid  <= 1'b0;
            pick_stream <= '0;
            pick_start  <= '0;
            burst_step  <= 1'b0;
            req_valid   <= 1'b0;
            req_addr    <= '0;
            req_len     <= '0;
            req_stream  <= '0;
        end else begin
            burst_step <= pick_valid;
            if (pick_valid) begin
                pick_valid <= 1'b0;
                req_valid  <= 1'b1;
                req_addr   <= fetch_addr[pick_stream];
                req_len    <= 4'(burst_words - 5'd1);
                req_stream <= pick_stream;
            end else if (req_valid) begin
                if (req_grant) begin
                    req_valid <= 1'b0;
                end
            end else if (fetch_ready != '0) begin
                pick_valid  <= 1'b1;
                pick_stream <= pick_next;
                pick_start  <= pick_next + 2'd1;
            end
        end
    end

    // ==============================================================
    // Per-stream fetch state
    // ==============================================================

    for (genvar j = 0; j < 4; j++) begin : g_stream
        logic        fetch_clk;
        logic        slice_load;
        logic        stream_step;
        logic        stream_adjust;
        logic [31:12] page;
        logic [11:3]  offset;
        logic [21:5]  left_high;
        logic [4:0]   left_low_bits;

        assign slice_load = cmd_valid && (cmd_stream == 2'(j));
        assign stream_step   = burst_step && (pick_stream == 2'(j));
        assign stream_adjust = adjust_valid && (pick_stream == 2'(j));

        fulnek_clock_gate u_fetch_gate (
            .clk         (clk),
            .enable      (slice_load || stream_step || stream_adjust),
            .test_enable (scan_en),
            .gated_clk   (fetch_clk)
        );

        always_ff @(posedge fetch_clk or negedge rst_n) begin
            if (!rst_n) begin
                page          <= '0;
                offset        <= '0;
                left_high     <= '0;
                left_low_bits <= '0;
            end else if (slice_load) begin
                page          <= cmd_addr[31:12];
                offset        <= cmd_addr[11:3];
                left_high     <= cmd_words[21:5];
                left_low_bits <= cmd_words[4:0];
            end else if (stream_step) begin
                offset        <= offset_sum[8:0];
                left_low_bits <= left_low[4:0];
            end else begin
                page          <= adjust_page;
                left_high     <= adjust_left;
            end
        end

        assign fetch_addr[j] = {page, offset};
        assign fetch_left[j] = {left_high, left_low_bits};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                request_ptr[j] <= '0;
                write_ptr[j]   <= '0;
                read_ptr[j]    <= '0;
                credit[j]      <= 4'd8;
            end else begin
                if (stream_step) begin
                    request_ptr[j] <= request_ptr[j] + 8'(step_words);
                end
                if (beat_valid && (beat_stream == 2'(j))) begin
                    write_ptr[j] <= write_ptr[j] + 8'd1;
                end
                if (feed_read && (feed_stream == 2'(j))) begin
                    read_ptr[j] <= read_ptr[j] + 8'd1;
                end
                credit[j] <= credit[j]
                    + 4'(data_credit[j])
                    - 4'(feed_read && (feed_stream == 2'(j)));
            end
        end

        assign feed_ready[j] = (write_ptr[j] != read_ptr[j]) && (credit[j] != '0);
    end

    // ==============================================================
    // SRAM port: read data writes first, lane reads fill the gaps
    // ==============================================================

    assign feed_stream = rotate_pick(feed_ready, feed_start);
    assign feed_read   = !beat_valid && (feed_ready != '0);
    assign sram_enable = beat_valid || feed_read;

    always_comb begin
        if (beat_valid) begin
            sram_addr = {beat_stream, write_ptr[beat_stream][6:0]};
        end else begin
            sram_addr = {feed_stream, read_ptr[feed_stream][6:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_start <= '0;
        end else if (feed_read) begin
            feed_start <= feed_stream + 2'd1;
        end
    end

    fulnek_sram_512x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (beat_valid),
        .addr       (sram_addr),
        .write_data (beat_data),
        .read_data  (sram_read_data)
    );

    // ==============================================================
    // Read data capture, no logic before the flops
    // ==============================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued    <= 1'b0;
            read_stream    <= '0;
            capture_valid  <= 1'b0;
            capture_stream <= '0;
        end else begin
            read_issued    <= feed_read;
            read_stream    <= feed_stream;
            capture_valid  <= read_issued;
            capture_stream <= read_stream;
        end
    end

    fulnek_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_data <= '0;
        end else begin
            capture_data <= sram_read_data;
        end
    end

    assign data_valid[0] = capture_valid && !capture_stream[1];
    assign data_valid[1] = capture_valid && capture_stream[1];
    assign data_stream   = capture_stream[0];
    assign data_word     = capture_data;

endmodule
